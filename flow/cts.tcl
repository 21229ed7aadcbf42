# MCOR clock tree

source flow/load.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set input $build_dir/place/final.odb
if {[info exists ::env(CTS_INPUT)]} {
  set input $::env(CTS_INPUT)
}
set tree_output $build_dir/cts/tree.odb
if {[info exists ::env(CTS_TREE)]} {
  set tree_output $::env(CTS_TREE)
}
set output $build_dir/cts/cts.odb
if {[info exists ::env(CTS_OUTPUT)]} {
  set output $::env(CTS_OUTPUT)
}
load_stage $input
set_routing_layers -signal $signal_layers -clock $clock_layers
source $clock_rc_file
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
puts "cts: input $input"

# Put the root buffer at the clk_core pin. Driven straight from the pin, the
# tree's first net crossed 1.4 mm and cost 0.67 ns with a 0.89 ns slew.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
$root setLocation [expr {[$pin_box xMin] - 4000}] [expr {[$core yMin] + 2720}]
$root setPlacementStatus PLACED
global_connect

# Take the SRAM clock pins off the clock for the tree builder, which would
# give them a tree of their own clocked about 3 ns after the registers. They
# join the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![string match BLOCK* [[$inst getMaster] getType]]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# Take the clk_core gates out of the tree and hang their registers on the
# root net. The builder would put each gate a level above its own subtree,
# one level deeper than the free registers, and the farthest registers have
# no room for that level. Gates come back as leaf drivers below.
set gates {}
set gated_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![string match *clkp* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set gated_net [[$inst findITerm GCLK] getNet]
  dict set gates $name [list [[$inst findITerm GATE] getNet] [[$inst findITerm SCE] getNet]]
  foreach load [$gated_net getITerms] {
    if {[$load getInst] eq $inst} continue
    set load_inst [$load getInst]
    dict set gated_pins [list [$load_inst getName] [[$load getMTerm] getName]] $name
    $load disconnect
    $load connect $root_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_net
}
puts "cts: [dict size $gates] clk_core gates taken out, [dict size $gated_pins] registers on the root net"

# Build both trees. The tree gets no non-default rule, because repair after
# the tree stops on one (ODB-0445) and global routing fails on it (GRT-0183).
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_macro_cluster_size \
  -macro_clustering_max_diameter $clock_macro_cluster_diameter \
  -apply_ndr none \
  -repair_clock_nets

# Take out the dummy loads that the builder hangs on its nets to balance
# them. Up to inv_16 in size, they slowed the branch and leaf nets, and the
# tree is balanced by cell size below instead.
set dummies 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven 1
    }
  }
  if {$driven} continue
  odb::dbInst_destroy $inst
  incr dummies
}
puts "cts: $dummies dummy loads removed"

# Take out the delay chains that the tree builder adds to balance the clk_fab
# gated branches. They would put 0.9 ns in front of every sink.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "cts: $removed delay buffers removed"

# Drive the first branch level straight from the root buffer. The builder
# puts its own root buffer at the centre of the sinks, 1.3 mm from the pin,
# and that extra level cost about 0.7 ns behind the root's slow edge.
set centre [$block findInst clkbuf_0_clock_root_net]
set centre_net [[$centre findITerm X] getNet]
foreach iterm [$centre_net getITerms] {
  if {[$iterm getInst] eq $centre} continue
  $iterm disconnect
  $iterm connect $root_net
}
odb::dbInst_destroy $centre
odb::dbNet_destroy $centre_net

# Split a list of {iterm x y} into groups of at most size members, halving
# each group across its longer side
proc split_by_place {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [split_by_place [lrange $sorted $half end] $size]]
}

# Tell whether both L-shaped paths between two points cross a macro, so
# that a wire between them has to go round one
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crosses_macro {x0 y0 x1 y1} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x0 == $x1 && $x0 > $left && $x0 < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
    if {$y0 == $y1 && $y0 > $bottom && $y0 < $top && max($x0, $x1) > $left && min($x0, $x1) < $right} {
      return 1
    }
  }
  return 0
}
proc separated {x0 y0 x1 y1} {
  set across_first [expr {[crosses_macro $x0 $y0 $x1 $y0] || [crosses_macro $x1 $y0 $x1 $y1]}]
  set up_first [expr {[crosses_macro $x0 $y0 $x0 $y1] || [crosses_macro $x0 $y1 $x1 $y1]}]
  return [expr {$across_first && $up_first}]
}
proc inside_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each load of a branch net that lies beyond a macro from its driver on
# the nearest buffer of the same level on its own side, where a level sets
# clock_region_loads. The builder partitions the sinks by place alone, and
# in a tight outline a partition can span a macro row, so that a branch in
# one channel clocked leaves in the next one round the macro (compact-05).
set region_moves 0
if {$clock_region_loads} {
  set levels [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_.*clock_root_net$} [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  dict for {level drivers} $levels {
    foreach driver $drivers {
      lassign [centre $driver] driver_x driver_y
      if {[inside_macro $driver_x $driver_y]} continue
      foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {![separated $driver_x $driver_y $x $y]} continue
        set best ""
        set best_distance 1e12
        foreach other $drivers {
          if {$other eq $driver} continue
          lassign [centre $other] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance < $best_distance && ![separated $other_x $other_y $x $y]} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect [[$best findITerm X] getNet]
        incr region_moves
      }
    }
  }
}
puts "cts: $region_moves clock loads moved to a buffer on their side of the macros"

# Move each branch buffer of the builder to the centre of its loads, the
# lowest level first. The builder leaves them at the branch points of its
# H-tree, so that some registers beside the clk_core pin were clocked through
# a wire up to the middle of the die and back. A first-level buffer moves
# only where that brings it nearer the root, because the root's own net is
# the slowest of the tree and must not grow.
set root_box [$root getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set branch_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+)_.*clock_root_net$} [$inst getName] -> level]} {
    lappend branch_buffers [list $inst $level]
  }
}
set moved_branches 0
foreach entry [lsort -integer -decreasing -index 1 $branch_buffers] {
  set inst [lindex $entry 0]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads == 0} continue
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  if {[[[$inst findITerm A] getNet] getName] eq "clock_root_net"} {
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $root_x) + abs($y - $root_y) >= abs($old_x - $root_x) + abs($old_y - $root_y)} continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_branches
}
puts "cts: $moved_branches branch buffers moved to the centre of their loads"

set buffer_master [$db findMaster $clock_root_buffer]

# Split the root into clock_root_count buffers side by side at the pin, each
# driving its own part of the first branch level. One root across the die
# gave the eight first-level buffers a 1.0 ns edge, and each took 0.8 ns
# behind it. A trunk buffer in between cost more than it saved.
set first_level {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend first_level [list $iterm $x $y]
}
set root_width [[$root getMaster] getWidth]
set groups [split_by_place $first_level [expr {([llength $first_level] + $clock_root_count - 1) / $clock_root_count}]]
foreach group [lrange $groups 1 end] {
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_root*]]
  set extra [odb::dbInst_create $block [$root getMaster] clock_root_$index]
  set extra_net [odb::dbNet_create $block clock_root_net_$index]
  $extra_net setSigType CLOCK
  [$extra findITerm A] connect $port_net
  [$extra findITerm X] connect $extra_net
  foreach member $group {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $extra_net
  }
  lassign [$root getLocation] root_x0 root_y0
  $extra setLocation [expr {$root_x0 - $index * $root_width}] $root_y0
  $extra setPlacementStatus PLACED
}
global_connect
puts "cts: [llength $groups] root buffers at the clk_core pin"

# Give the first branch level the root buffer's master, where a level sets
# clock_first_level_upsize. The builder sized some of them clkbuf_8, and in
# the frozen block one such buffer drove 16 branch buffers over 1.5 mm of
# guides, 0.78 ns to the next level on the routed tree (signoff-17).
set upsized 0
if {$clock_first_level_upsize} {
  foreach member $first_level {
    set inst [[lindex $member 0] getInst]
    if {[[$inst getMaster] getName] ne $clock_root_buffer
        && [lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0} {
      $inst swapMaster $buffer_master
      incr upsized
    }
  }
  global_connect
}
puts "cts: $upsized first-level branch buffers given $clock_root_buffer"

# Put each gate back as a leaf driver. Where a leaf buffer drives registers
# of a gate, a copy of that gate for each group of up to
# clock_gate_group_size of them is fed from the leaf buffer's input and
# placed at the leaf buffer, or at the centre of its group where a level
# sets clock_gate_copy_at_group. Every copy keeps the
# gate's GATE and SCE nets. A leaf buffer left with no load is removed.
set gate_master [$db findMaster $clock_gate_master]
set leaf_groups {}
dict for {pin name} $gated_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$iterm getAvgXY] found x y
  dict lappend leaf_groups [list [$leaf getName] $name] [list $iterm $x $y]
}
set copies 0
set leaves_removed 0
dict for {key members} $leaf_groups {
  lassign $key leaf_name name
  set leaf [$block findInst $leaf_name]
  set upper_net [[$leaf findITerm A] getNet]
  lassign [dict get $gates $name] enable_net test_net
  foreach group [split_by_place $members $clock_gate_group_size] {
    set copy_name ${name}_$copies
    set copy [odb::dbInst_create $block $gate_master $copy_name]
    set net [odb::dbNet_create $block ${copy_name}_clock]
    $net setSigType CLOCK
    [$copy findITerm CLK] connect $upper_net
    [$copy findITerm GATE] connect $enable_net
    [$copy findITerm SCE] connect $test_net
    [$copy findITerm GCLK] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    if {$clock_gate_copy_at_group} {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      $copy setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    } else {
      $copy setLocation {*}[$leaf getLocation]
    }
    $copy setPlacementStatus PLACED
    incr copies
  }
  set leaf_net [[$leaf findITerm X] getNet]
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    incr leaves_removed
  }
}
global_connect
puts "cts: $copies gate copies as leaf drivers, $leaves_removed leaf buffers removed"

# Give registers that hang on a branch net of clk_core a leaf buffer of
# their own, so that every register stays at leaf depth
set added_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]+_.*clock_root_net$} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[string match *clkp* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend registers [list $iterm $x $y]
  }
  if {[llength $registers] == 0} continue
  set leaf [odb::dbInst_create $block $buffer_master clock_leaf_$added_leaves]
  set leaf_net [odb::dbNet_create $block clock_leaf_net_$added_leaves]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach member $registers {
    lassign $member iterm x y
    $iterm disconnect
    $iterm connect $leaf_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  incr added_leaves
}

# Split the branch nets that carry more than clock_branch_fanout loads, from
# the lowest level up. A copy of the branch buffer, fed from the same net,
# takes each further group of loads.
proc split_branches {} {
  global clock_branch_fanout buffer_master branches
  set block [ord::get_db_block]
  for {set level 9} {$level >= 1} {incr level -1} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clkbuf_${level}_*_clock_root_net $name]
          && !($level == 1 && [string match clock_branch_* $name])} continue
      set net [[$inst findITerm X] getNet]
      set upper_net [[$inst findITerm A] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
      if {[llength $loads] <= $clock_branch_fanout} continue
      foreach group [lrange [split_by_place $loads $clock_branch_fanout] 1 end] {
        set branch [odb::dbInst_create $block $buffer_master clock_branch_$branches]
        set branch_net [odb::dbNet_create $block clock_branch_net_$branches]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect $upper_net
        [$branch findITerm X] connect $branch_net
        set sum_x 0
        set sum_y 0
        foreach member $group {
          lassign $member iterm x y
          $iterm disconnect
          $iterm connect $branch_net
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        $branch setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $branch setPlacementStatus PLACED
        incr branches
      }
    }
  }
  global_connect
}

# Split the branch nets that the gate copies overload
set branches 0
split_branches
puts "cts: $branches branch buffers and $added_leaves leaf buffers added"

# Find the leaf buffers of the free registers on clk_core
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clock_root_net [$inst getName]] || [string match clock_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}

# Give each SRAM clock pin a buffer of its own, fed from the input of the
# nearest leaf buffer of the free registers, so that the macros arrive with
# the flops. The buffer stands beside that leaf and drives the wire to the
# pin, because on the leaf's input net that wire slowed every leaf behind it.
set count 0
foreach entry $macro_pins {
  lassign $entry iterm
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clock_macro_$count]
  set net [odb::dbNet_create $block clock_macro_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  if {$best_distance <= $clock_macro_reach * 1000} {
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set leaf_box [$best getBBox]
    $buffer setLocation [$leaf_box xMax] [$leaf_box yMin]
    $iterm connect $net
  } else {
    # Drive a far pin with two buffers, the first beside the branch buffer
    # above the leaf and the second at the pin, which keeps the pin's slew
    # sharp and its arrival at leaf depth.
    set branch [[[$best findITerm A] getNet] getFirstOutput]
    set branch [$branch getInst]
    [$buffer findITerm A] connect [[$branch findITerm A] getNet]
    set branch_box [$branch getBBox]
    $buffer setLocation [$branch_box xMax] [$branch_box yMin]
    set last [odb::dbInst_create $block $buffer_master clock_macro_end_$count]
    set last_net [odb::dbNet_create $block clock_macro_end_net_$count]
    $last_net setSigType CLOCK
    [$last findITerm A] connect $net
    [$last findITerm X] connect $last_net
    $iterm connect $last_net
    $last setLocation [expr {int($x)}] [expr {int($y)}]
    $last setPlacementStatus PLACED
  }
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s from %s, %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr count
}
global_connect

# Legalize the clock buffers and gates
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
detailed_placement

# Read the constraints again with propagated clocks, so that the port
# budgets follow the built tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# Find the output pin of a clock cell
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Copy a clock driver onto its own input nets and move a group of its loads
# to the copy, which is placed at their centre
proc split_driver {inst group name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_iterm $copy] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $group {
    lassign $member iterm x y
    $iterm disconnect
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $copy setPlacementStatus PLACED
}

# Tell a sink clock pin: a macro pin, or a register pin other than a gate's
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match BLOCK* [$master getType]]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *clkp* [$master getName]]}]
}

# Split leaf nets whose clock pins see too slow an edge, in halves across
# their longer side, until every leaf is within clock_leaf_slew
estimate_parasitics -placement
set splits 0
for {set pass 0} {$pass < 3} {incr pass} {
  set split_now 0
  foreach inst [$block getInsts] {
    if {![regexp {clkbuf|clkp} [[$inst getMaster] getName]]} continue
    set driver_pin [output_iterm $inst]
    if {$driver_pin eq "" || [$driver_pin getNet] eq "NULL"} continue
    set loads {}
    set worst 0.0
    foreach iterm [[$driver_pin getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![is_sink $iterm] || [string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
        set loads {}
        break
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2 || $worst <= $clock_leaf_slew} continue
    set half [expr {([llength $loads] + 1) / 2}]
    split_driver $inst [lindex [split_by_place $loads $half] 1] clock_split_$splits
    incr splits
    incr split_now
  }
  global_connect
  estimate_parasitics -placement
  if {$split_now == 0} break
}
puts "cts: $splits leaf nets split for clock pin slew"

# Split the branch nets again, because every leaf split hangs one more load
# on its branch. Branch nets of 27 loads took 0.76 ns with a 0.56 ns edge
# and clocked the latest registers of the tree.
set split_before $branches
split_branches
estimate_parasitics -placement
puts "cts: [expr {$branches - $split_before}] branch buffers added after the leaf splits"

# Split branch nets whose driver sees too slow an edge, in halves across
# their longer side, where a level sets clock_branch_slew. The copy stands
# beside the driver, because a copy at the centre of its loads lengthened
# the net above it, and on the root nets that cost more than the split
# saved (compact-04).
set branch_splits 0
for {set pass 0} {$clock_branch_slew > 0 && $pass < 3} {incr pass} {
  set split_now 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_[0-9]+_.*clock_root_net$|^clock_branch_(split_)?[0-9]+$} $name]} continue
    if {[get_property [get_pins $name/X] slew_max] <= $clock_branch_slew} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} continue
    set half [expr {([llength $loads] + 1) / 2}]
    split_driver $inst [lindex [split_by_place $loads $half] 1] clock_branch_split_$branch_splits
    [$block findInst clock_branch_split_$branch_splits] setLocation {*}[$inst getLocation]
    incr branch_splits
    incr split_now
  }
  global_connect
  estimate_parasitics -placement
  if {$split_now == 0} break
}
puts "cts: $branch_splits branch nets split for slew"

# Split the root nets whose loads see too slow an edge at placement, in
# halves across their longer side, where a level sets clock_root_slew. The
# copy of the root buffer stands beside it at the pin.
set root_splits 0
for {set pass 0} {$clock_root_slew > 0 && $pass < 3} {incr pass} {
  set split_now 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_root(_[0-9]+|_split_[0-9]+)?$} $name]} continue
    set loads {}
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2 || $worst <= $clock_root_slew} continue
    set half [expr {([llength $loads] + 1) / 2}]
    split_driver $inst [lindex [split_by_place $loads $half] 1] clock_root_split_$root_splits
    [$block findInst clock_root_split_$root_splits] setLocation {*}[$inst getLocation]
    incr root_splits
    incr split_now
  }
  global_connect
  estimate_parasitics -placement
  if {$split_now == 0} break
}
puts "cts: $root_splits root nets split for slew"

# Find the drivers of the clk_core sinks, walking the tree from the port,
# and return a dict of each driver's name to its clock input and its sinks
proc clock_sink_drivers {port} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_sink $iterm]} {
        if {$driver ne "NULL"} {
          dict lappend drivers [[$driver getInst] getName] $iterm
        }
        continue
      }
      set output [output_iterm [$iterm getInst]]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $drivers
}

# Balance the clk_core tree by delay, where a level sets clock_skew_target.
# Each driver of sinks whose earliest sink is more than the target ahead of
# the latest sink of the tree gets a delay cell in front of its clock input,
# the one of clock_delay_masters that brings its earliest sink into the
# window without taking its latest sink past the tree's latest. The passes
# read the placement estimate again after each round of cells.
set delays 0
for {set pass 0} {$clock_skew_target > 0 && $pass < 4} {incr pass} {
  set drivers [clock_sink_drivers clk_core]
  set spans [dict create]
  set latest 0.0
  dict for {name sinks} $drivers {
    set low 1e9
    set high -1e9
    foreach iterm $sinks {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    dict set spans $name [list $low $high]
    set latest [expr {max($latest, $high)}]
  }
  set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
  puts [format "cts: balance pass %d, clk_core sinks from %.3f to %.3f ns" $pass $earliest $latest]
  set inserted 0
  dict for {name span} $spans {
    lassign $span low high
    set need [expr {$latest - $clock_skew_target - $low}]
    if {$need <= 0} continue
    set room [expr {$latest - $clock_delay_guard - $high}]
    set choice ""
    set choice_delay 0
    foreach {master delay} $clock_delay_masters {
      if {$delay > $room} continue
      if {$choice eq "" || ($choice_delay < $need && $delay > $choice_delay)
          || ($delay >= $need && $delay < $choice_delay)} {
        set choice $master
        set choice_delay $delay
      }
    }
    if {$choice eq ""} continue
    set driver [$block findInst $name]
    set input [$driver findITerm [expr {[string match *clkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set upper_net [$input getNet]
    set cell [odb::dbInst_create $block [$db findMaster $choice] clock_delay_$delays]
    set net [odb::dbNet_create $block clock_delay_net_$delays]
    $net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $upper_net
    [$cell findITerm X] connect $net
    $input connect $net
    $cell setLocation {*}[$driver getLocation]
    $cell setPlacementStatus PLACED
    incr delays
    incr inserted
  }
  global_connect
  estimate_parasitics -placement
  if {$inserted == 0} break
}
puts "cts: $delays delay cells balance the clk_core tree"

# Legalize the split leaves
detailed_placement

# Estimate again, because the swaps leave the parasitics stale (EST-0104)
estimate_parasitics -placement
save_stage $tree_output
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Buffer the enable nets, which now reach every copy of their gate
repair_design -max_utilization $cts_max_utilization

# Repair setup by sizing, then hold at the fast corner. Buffering for setup
# left a chain of 39 buf_1 on a fine accumulator path (place-10).
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization \
  -skip_buffering
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_utilization $cts_max_utilization

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage $output
