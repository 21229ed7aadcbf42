# MCOR clock tree

source flow/load.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set input build/place/final.odb
if {[info exists ::env(CTS_INPUT)]} {
  set input $::env(CTS_INPUT)
}
load_stage $input
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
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

# Drive every gated branch from the strongest gate of the kit
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate_master]
  }
}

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

# Take out the delay chains that the tree builder adds to balance the gated
# branches. They put 0.9 ns in front of every sink, which alone breaks the
# 3.2 ns insertion limit, so the branches are balanced by level instead.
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

# Feed every clock gate from one level above its leaf. A gated branch has
# the gate and its own subtree below the leaf, which put the gated flops
# 0.6 ns behind the free ones.
foreach inst [$block getInsts] {
  if {![string match *clkp* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match clkbuf_* [$leaf getName]]} continue
  set upper_net [[$leaf findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper_net
  puts "cts: [$inst getName] moved up to [$upper_net getName]"
}

# Give each SRAM clock pin a buffer of its own, fed from the input of the
# nearest leaf buffer of the ungated register tree, so that the macros
# arrive with the flops. The buffer stands beside that leaf and drives the
# wire to the pin, up to 1.4 mm, which on the leaf's input net slowed every
# leaf behind it by 0.5 ns.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clock_root_net_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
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
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_macro_$count]
  set net [odb::dbNet_create $block clock_macro_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set leaf_box [$best getBBox]
  $buffer setLocation [$leaf_box xMax] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s from %s, %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr count
}
global_connect

# Legalize the clock buffers
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
detailed_placement
save_stage build/cts/tree.odb

# Read the constraints again with propagated clocks, so that the port
# budgets follow the built tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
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

save_stage build/cts/cts.odb
