# MCOR floorplan

source flow/load.tcl
set netlist $build_dir/synth/$design.v
set out $build_dir/floorplan/floorplan.odb

load_lef
load_liberty
read_verilog $netlist
link_design $design

# Take the level's fixed outline, else the one derived from synthesis
if {[file exists $outline_file]} {
  source $outline_file
} else {
  source $build_dir/floorplan/outline.tcl
}

# Die and core, with the core on the site and track grids
set core_x0 10.12
set core_y0 10.88
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# Find one macro by its master and its wrapper's instance name
proc find_macro {role master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *$pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: macro $role ($master, *$pattern) matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {role master pattern} $macro_roles {
  set macro($role) [find_macro $role $master $pattern]
  set width($role) [expr {[[$macro($role) getMaster] getWidth] / double($dbu)}]
  set height($role) [expr {[[$macro($role) getMaster] getHeight] / double($dbu)}]
}

# Snap a left edge to the site grid, away from the edge it is measured from
proc snap_x {x direction} {
  set pitch 0.46
  if {$direction eq "up"} {
    return [expr {ceil($x / $pitch - 1e-6) * $pitch}]
  }
  return [expr {floor($x / $pitch + 1e-6) * $pitch}]
}

# Snap a bottom edge so that the top edge lies on the SRAM top grid
proc snap_y {y height direction} {
  global macro_top_grid macro_top_offset
  set steps [expr {($y + $height - $macro_top_offset) / $macro_top_grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $macro_top_grid + $macro_top_offset - $height}]
}

# Lower fine row, mirrored so that port 0 faces the fine channel
set edge $macro_edge_spacing
set gap $macro_spacing
set x(G3) [snap_x [expr {$core_x1 - $edge - $width(G3)}] down]
set x(G2) [snap_x [expr {$x(G3) - $gap - $width(G2)}] down]
set x(T1) [snap_x [expr {$x(G2) - $gap - $width(T1)}] down]
foreach role {T1 G2 G3} {
  set y($role) [snap_y [expr {$core_y0 + $edge}] $height($role) up]
  set orient($role) MX
}

# Upper fine row across the channel, port 0 facing down into it
set channel_floor [expr {max($y(G2) + $height(G2), $y(T1) + $height(T1)) + $fine_channel}]
foreach {role below} {T0 T1 G0 G2 G1 G3} {
  set x($role) $x($below)
  set y($role) [snap_y $channel_floor $height($role) up]
  set orient($role) R0
}

# Sign macros along the north edge, mirrored so that dout1 faces the lanes.
# The result macro stands in the south-west corner in front of the result
# pins, or at the west end of the sign row above the west column.
set sign_row {S0 S1 S2}
if {$result_macro_row eq "sign"} {
  set sign_row {R S0 S1 S2}
} else {
  set x(R) [snap_x [expr {$core_x0 + $edge}] up]
  set y(R) [snap_y [expr {$core_y0 + $edge}] $height(R) up]
}
set left [expr {$core_x0 + $edge}]
foreach role $sign_row {
  set x($role) [snap_x $left up]
  set y($role) [snap_y [expr {$core_y1 - $edge - $height($role)}] $height($role) down]
  set orient($role) MX
  set left [expr {$x($role) + $width($role) + $gap}]
}
set orient(R) R0

foreach {role master pattern} $macro_roles {
  place_macro -macro_name [$macro($role) getName] -location [list $x($role) $y($role)] \
    -orientation $orient($role) -exact
  $macro($role) setPlacementStatus FIRM
  puts [format "macro %s %s at (%.2f, %.2f) %s" $role [$macro($role) getName] $x($role) $y($role) $orient($role)]
}

# Cut the rows under the macros and their halo
cut_rows -halo_width_x $macro_placement_halo -halo_width_y $macro_placement_halo

# Keep logic out of the narrow channels between macros of one row. Repair
# buffers may still go there.
set channels {S0 S1 S1 S2 T1 G2 G2 G3 T0 G0 G0 G1}
if {$result_macro_row eq "sign"} {
  lappend channels R S0
}
foreach {left right} $channels {
  set bottom [expr {max($y($left), $y($right))}]
  set top [expr {min($y($left) + $height($left), $y($right) + $height($right))}]
  create_blockage -region [list [expr {$x($left) + $width($left)}] $bottom $x($right) $top] -soft
}

# Keep logic out of the pocket east of the sign row, the farthest corner
# from the clock pin
if {$east_pocket_keepout} {
  set last [lindex $sign_row end]
  set pocket [list [expr {$x($last) + $width($last)}] $y($last) $core_x1 $core_y1]
  create_blockage -region $pocket -soft
  puts [format "keepout pocket east of %s (%.2f, %.2f) to (%.2f, %.2f)" $last {*}$pocket]
}

# Port names for a list of patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# West pins face the ingest logic below the sign row, and above the result
# macro where it stands in the south-west corner
set west_bottom [expr {$core_y0 + $edge}]
if {$result_macro_row eq "south"} {
  set west_bottom [expr {$y(R) + $height(R) + $edge}]
}
set west_top [expr {$y(S0) - $edge}]
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:$west_bottom-$west_top

# Result pins in front of the result macro or the result unit below it,
# reset and test pins beside them
set result_left $x(R)
set result_right [expr {$x(R) + $width(R)}]
if {$result_macro_row eq "sign"} {
  set result_left [expr {$core_x0 + 10}]
  set result_right [expr {$result_left + ($x(T1) - $result_left) * 2 / 3}]
}
set_io_pin_constraint -pin_names [port_names {m_res_*}] -region bottom:$result_left-$result_right
set_io_pin_constraint -pin_names [port_names {rst_core_n scan_*}] \
  -region bottom:[expr {$result_right + 10}]-[expr {$x(T1) - 10}]

# Bring clk_core in at the middle of the south edge, under the channel
# between T1 and G2, to shorten the trunk to the far corners
set clock_x [expr {round(($x(T1) + $width(T1) + $x(G2)) / 2 / 0.46) * 0.46 + 0.23}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clock_x 0] \
  -pin_size {0.28 2.0} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage $out
