# MCOR global placement

source flow/load.tcl
set out $build_dir/place/global.odb

load_stage $build_dir/taps/taps.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pad the tie cells by a site, because some neighbours break npc.2 against them
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding

# Place for wire length only. The timing-driven mode rebuffers the worst nets
# at every pass, which took over 20 minutes at this size, so timing is
# repaired in the next stage instead. A level may name a few overflows at
# which the placer weights the critical nets.
if {[llength $place_timing_overflows]} {
  global_placement -density $place_density -timing_driven \
    -timing_driven_net_reweight_overflow $place_timing_overflows
} else {
  global_placement -density $place_density
}
# The timing passes insert buffers, which come without supply connections
global_connect

# Move out of the keep-outs any flop that global placement left there, as
# the floorplan check requires. The placer keeps density out of a blockage
# only to the size of its bins, and its timing passes left
# u_fine.gray_capture[237] inside the channel between G2 and G3, beside the
# dout pin that it captures (compact-08). Each such flop goes to the nearest
# point outside its keep-out that is clear of every macro and its halo, and
# detailed placement legalizes it later. Other cells may stay, as repair
# buffers may; the released block has synthesis buffers there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {int($macro_placement_halo * 1000)}]
set macro_boxes {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc point_clear {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {__s?e?df} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[point_clear $x $y $keepouts]} continue
  set best {}
  set best_distance 1e15
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {!($x >= $left && $x <= $right && $y >= $bottom && $y <= $top)} continue
    foreach point [list [list [expr {$left - $width}] $y] [list [expr {$right + $width}] $y] \
                        [list $x [expr {$bottom - $height}]] [list $x [expr {$top + $height}]]] {
      lassign $point new_x new_y
      if {$new_x < [$core xMin] || $new_x > [$core xMax] || $new_y < [$core yMin] || $new_y > [$core yMax]} continue
      if {![point_clear $new_x $new_y $macro_boxes] || ![point_clear $new_x $new_y $keepouts]} continue
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    puts "place_global: Error: no place outside the keep-outs for [$inst getName]"
    exit 1
  }
  lassign $best new_x new_y
  $inst setLocation [expr {$new_x - $width / 2}] [expr {$new_y - $height / 2}]
  puts [format "place_global: %s moved out of a keep-out by %.1f um" [$inst getName] [expr {$best_distance / 1000.0}]]
  incr moved
}
puts "place_global: $moved flops moved out of the keep-outs"

save_stage $out
