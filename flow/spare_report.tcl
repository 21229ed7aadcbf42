# MCOR spare cell facts for the floorplan check

source flow/load.tcl
source flow/spare_areas.tcl
set odb $build_dir/place/final.odb
if {[info exists ::env(SPARE_REPORT_ODB)]} {
  set odb $::env(SPARE_REPORT_ODB)
}
set out $build_dir/place/spares.json

read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc box_list {boxes} {
  set items {}
  foreach box $boxes {
    lassign $box left bottom right top
    lappend items "\[[um $left], [um $bottom], [um $right], [um $top]\]"
  }
  return "\[[join $items {, }]\]"
}

set json {}
lappend json "\"level\": \"$level\""
lappend json "\"odb\": \"$odb\""
set cluster_cells {}
foreach {cell count} $spare_cluster {
  lappend cluster_cells "\"sky130_fd_sc_hd__$cell\": $count"
}
lappend json "\"settings\": {\"reach\": $spare_reach, \"cluster\": {[join $cluster_cells {, }]}}"

# Areas, keep-outs and pin strips as the insertion derived them
set areas [spare_areas $block]
set area_items {}
foreach name {west_column lane_band fine_channel} {
  lappend area_items "\"$name\": [box_list [list [dict get $areas $name]]]"
}
lappend json "\"areas\": {[join $area_items {, }]}"
lappend json "\"keepouts\": [box_list [dict get $areas keepouts]]"
lappend json "\"strips\": [box_list [dict get $areas strips]]"
set pocket {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [[$block getCoreArea] xMax] && [$box yMax] == [[$block getCoreArea] yMax]} {
    lappend pocket [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend json "\"pocket\": [box_list $pocket]"

# Spare cells with their pins' nets, and every other logic cell's centre
set spares {}
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set box [$inst getBBox]
  if {![string match $spare_prefix* [$inst getName]]} {
    if {[$master getName] eq $tap_master || [string match *__fill* [$master getName]] ||
        [string match *__decap* [$master getName]]} continue
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu)}]
    dict set cells "$x $y" 1
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [string map {\\ \\\\ \" \\\"} [$net getName]]}]
    set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
    lappend pins "\[\"[[$iterm getMTerm] getName]\", \"$direction\", \"$net_name\"\]"
  }
  lappend spares "{\"name\": \"[$inst getName]\", \"master\": \"[$master getName]\",\
 \"bbox\": [box_list [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]],\
 \"status\": \"[$inst getPlacementStatus]\", \"dont_touch\": [expr {[$inst isDoNotTouch] ? "true" : "false"}],\
 \"pins\": \[[join $pins {, }]\]}"
}
lappend json "\"spares\": \[\n  [join $spares ",\n  "]\n\]"
set points {}
foreach key [dict keys $cells] {
  lappend points "\[[join $key {, }]\]"
}
lappend json "\"logic_cells\": \[[join $points {, }]\]"

# Centres of the control registers that clusters must stand beside
set targets {}
foreach {group count patterns} $spare_targets {
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match $spare_prefix* [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr registers
        break
      }
    }
  }
  set centre "null"
  if {$registers > 0} {
    set centre "\[[um [expr {$sum_x / $registers}]], [um [expr {$sum_y / $registers}]]\]"
  }
  lappend targets "{\"group\": \"$group\", \"clusters\": $count, \"registers\": $registers, \"centre\": $centre}"
}
lappend json "\"targets\": \[[join $targets {, }]\]"

set handle [open $out w]
puts $handle "\{\n[join $json ",\n"]\n\}"
close $handle
puts "spare_report: [llength $spares] spare cells, [dict size $cells] logic cell sites, $out"
