# MCOR spare cell areas

# The compact floorplan has three macro rows: the two fine rows in the
# south and the sign row in the north. The west column stands west of the
# fine rows and under the sign row, the lane band between the upper fine row
# and the sign row, and the fine channel between the fine rows. A strip of
# the macro edge spacing in front of every macro edge with pins is kept
# for the pin buffers, and the clear part of each area is what remains.
proc spare_areas {block} {
  global macro_edge_spacing macro_placement_halo
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {int($macro_edge_spacing * $dbu)}]
  set halo [expr {int($macro_placement_halo * $dbu)}]
  set core [$block getCoreArea]

  # Macro rows by their lower edge, from south to north
  set rows [dict create]
  set keepouts {}
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [$box yMin]
    foreach existing [dict keys $rows] {
      if {abs($existing - $key) < $depth} {
        set key $existing
      }
    }
    dict lappend rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

    # A strip in front of each edge that carries a signal pin
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      set distances [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
      set nearest ""
      foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $smallest} {
          set nearest $side
          set smallest $distance
        }
      }
      dict set sides $nearest 1
    }
    foreach side [dict keys $sides] {
      switch $side {
        west {lappend strips [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
        east {lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
        south {lappend strips [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
        north {lappend strips [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[dict size $rows] != 3} {
    puts "spare_areas: Error: [dict size $rows] macro rows, the compact floorplan has three"
    exit 1
  }

  # Row spans
  set spans {}
  foreach key [lsort -integer [dict keys $rows]] {
    set left 1e15
    set bottom 1e15
    set right 0
    set top 0
    foreach box [dict get $rows $key] {
      lassign $box box_left box_bottom box_right box_top
      set left [expr {min($left, $box_left)}]
      set bottom [expr {min($bottom, $box_bottom)}]
      set right [expr {max($right, $box_right)}]
      set top [expr {max($top, $box_top)}]
    }
    lappend spans [list $left $bottom $right $top]
  }
  lassign $spans lower upper sign
  set fine_left [expr {min([lindex $lower 0], [lindex $upper 0])}]

  # Areas and their clear parts
  set areas [dict create keepouts $keepouts strips $strips depth $depth]
  dict set areas west_column [list [$core xMin] [$core yMin] $fine_left [lindex $sign 1]]
  dict set areas lane_band [list $fine_left [lindex $upper 3] [$core xMax] [lindex $sign 1]]
  dict set areas fine_channel [list $fine_left [lindex $lower 3] [$core xMax] [lindex $upper 1]]
  dict set areas clear_west_column [list [$core xMin] [$core yMin] [expr {$fine_left - $depth}] [expr {[lindex $sign 1] - $depth}]]
  dict set areas clear_lane_band [list $fine_left [expr {[lindex $upper 3] + $depth}] [$core xMax] [expr {[lindex $sign 1] - $depth}]]
  dict set areas clear_fine_channel [list $fine_left [expr {[lindex $lower 3] + $depth}] [$core xMax] [expr {[lindex $upper 1] - $depth}]]
  return $areas
}

proc spare_inside {x y box} {
  lassign $box left bottom right top
  return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# A cluster site at or near a point: inside the clear part of a logic area,
# clear of every keep-out and pin strip by the cluster's half size. With
# nudge, a point outside is moved to the nearest such place; without, it is
# refused.
proc spare_clear_point {areas x y {nudge 1}} {
  global spare_half_width spare_half_height
  set half_x [expr {int($spare_half_width * 1000)}]
  set half_y [expr {int($spare_half_height * 1000)}]
  set best ""
  foreach name {west_column lane_band fine_channel} {
    lassign [dict get $areas clear_$name] left bottom right top
    set left [expr {$left + $half_x}]
    set right [expr {$right - $half_x}]
    set bottom [expr {$bottom + $half_y}]
    set top [expr {$top - $half_y}]
    if {$left > $right || $bottom > $top} continue
    set clamped_x [expr {min(max($x, $left), $right)}]
    set clamped_y [expr {min(max($y, $bottom), $top)}]
    set moved [expr {abs($clamped_x - $x) + abs($clamped_y - $y)}]
    if {$best eq "" || $moved < $best_moved} {
      set best [list $clamped_x $clamped_y]
      set best_moved $moved
    }
  }
  if {$best eq "" || (!$nudge && $best_moved > 0)} {
    return ""
  }
  lassign $best x y
  foreach box [concat [dict get $areas keepouts] [dict get $areas strips]] {
    lassign $box left bottom right top
    if {$x + $half_x > $left && $x - $half_x < $right && $y + $half_y > $bottom && $y - $half_y < $top} {
      return ""
    }
  }
  return $best
}
