# MCOR floorplan facts for the floorplan check

source flow/load.tcl
set odb $build_dir/place/global.odb
set out $build_dir/place/floorplan.json

load_stage $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

# Names as JSON strings, without the escapes of bus brackets
proc quote {name} {
  return "\"[string map {\\ {}} $name]\""
}

proc strings {items} {
  set quoted {}
  foreach item $items {
    lappend quoted [quote $item]
  }
  return "\[[join $quoted {, }]\]"
}

# The side of a box against an outline: the edge it touches or lies nearest
proc side {rect outline} {
  set distances [list \
    west [expr {[$rect xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$rect xMax]}] \
    south [expr {[$rect yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$rect yMax]}]]
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $name
      set nearest $distance
    }
  }
  return $best
}

# A master's side as seen after mirroring
proc oriented {side orient} {
  set flip_y [expr {$orient in {MX R180}}]
  set flip_x [expr {$orient in {MY R180}}]
  if {$flip_y && $side in {north south}} {
    return [expr {$side eq "north" ? "south" : "north"}]
  }
  if {$flip_x && $side in {east west}} {
    return [expr {$side eq "east" ? "west" : "east"}]
  }
  return $side
}

set die [$block getDieArea]
set core [$block getCoreArea]
set json {}
lappend json "\"design\": \"$design\""
lappend json "\"level\": \"$level\""
lappend json "\"die\": [box $die]"
lappend json "\"core\": [box $core]"

# Flow settings that the floorplan must follow
lappend json "\"settings\": {\"utilization\": $utilization, \"aspect_ratio\": $aspect_ratio,\
 \"macro_spacing\": $macro_spacing, \"macro_edge_spacing\": $macro_edge_spacing,\
 \"signal_layers\": \"$signal_layers\", \"clock_layers\": \"$clock_layers\",\
 \"pins_west\": [strings $pins_west], \"pins_south\": [strings $pins_south]}"

# Areas: cells with taps, before any repair, and macros
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[scan_twin [$master getName]] ne ""} {
    incr flops
  } elseif {[regexp {__s(e?)df} [$master getName]]} {
    incr scan_flops
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
lappend json [format "\"area\": {\"core\": %.1f, \"cells\": %.1f, \"taps\": %.1f, \"macros\": %.1f}" \
  $core_area $cell_area $tap_area $macro_area]

# Macros with the sides that carry connected signal pins
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set bbox [$inst getBBox]
  set outline [odb::new_Rect 0 0 [$master getWidth] [$master getHeight]]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend sides [oriented [side $geometry $outline] [$inst getOrient]]
      }
    }
  }
  set supply 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set supply 0
    }
  }
  lappend macros "{\"name\": [quote [$inst getName]], \"master\": \"[$master getName]\",\
 \"bbox\": [box $bbox], \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\",\
 \"pin_sides\": [strings [lsort -unique $sides]], \"supply_connected\": [expr {$supply ? "true" : "false"}]}"
}
lappend json "\"macros\": \[\n  [join $macros ",\n  "]\n\]"

# Block pins with their layers and sides
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pins "{\"name\": [quote [$bterm getName]], \"use\": \"[$bterm getSigType]\",\
 \"layer\": \"[[$shape getTechLayer] getName]\", \"side\": \"[side $shape $die]\"}"
    }
  }
}
lappend json "\"pins\": \[\n  [join $pins ",\n  "]\n\]"

# Supply wiring by layer, via landings aside
set supply_layers {}
set landing [expr {10.0 * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > $landing} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
lappend json "\"supply_layers\": [strings [lsort -unique $supply_layers]]"

# Scan: flops still plain, and chains traced from the scan inputs
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set visited {}
  while {$net ne "NULL" && $length < 100000} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      set inst [$iterm getInst]
      if {[dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      incr length
      lappend clocks [get_full_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
      set next [[$inst findITerm Q] getNet]
    }
    set net $next
  }
  if {$length > 0} {
    lappend chains "{\"input\": [quote [$bterm getName]], \"length\": $length, \"clocks\": [strings [lsort -unique $clocks]]}"
  }
}
lappend json "\"scan\": {\"plain_flops\": $flops, \"scan_flops\": $scan_flops, \"chains\": \[[join $chains {, }]\]}"

# Placement blockages with the flops placed inside each
set blockages {}
foreach blockage [$block getBlockages] {
  set rect [$blockage getBBox]
  set inside 0
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq "" && ![regexp {__s(e?)df} [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
      incr inside
    }
  }
  lappend blockages "{\"bbox\": [box $rect], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"flops\": $inside}"
}
lappend json "\"blockages\": \[\n  [join $blockages ",\n  "]\n\]"

lappend json "\"rows\": [llength [$block getRows]]"

set handle [open $out w]
puts $handle "\{\n[join $json ",\n"]\n\}"
close $handle
puts "floorplan_report: $out"
