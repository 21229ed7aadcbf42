# MCOR routing

source flow/load.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_stage build/cts/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/clock_rc.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]

# Derate the lower layers for the rails and the pin access they need
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Any overflow left after the congestion passes stops the run.
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file build/route/congestion.rpt -verbose

# Repair slew, capacitance and timing on the global routes' parasitics,
# then reroute the nets that the repair touched. Nothing repairs slew after
# detailed routing, so this pass keeps the placement margins.
estimate_parasitics -global_routing
puts "route: before repair at global route"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -max_utilization $cts_max_utilization \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_utilization $cts_max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file build/route/congestion_repair.rpt
save_stage build/route/groute.odb

# Judge timing on the global routes before committing to detailed routing
estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  $setup_wns $setup_tns $hold_wns]
if {$setup_wns < $route_wns_floor} {
  error "route: setup WNS $setup_wns ns at global route is below $route_wns_floor ns"
}

# Repair antennas with diodes, keeping a margin under the ratio limit
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement
check_antennas -report_file build/route/antenna_groute.rpt

# Route in detail on met1 to met4, the layers set above
detailed_route \
  -droute_end_iter $droute_end_iteration \
  -output_drc build/route/drc.rpt \
  -verbose 1

# Repair the antennas that the detailed routes break, and route again, for
# a few rounds at most
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file build/route/antenna.rpt]
  puts "route: antenna round $round, $antenna_nets nets over the rule"
  if {$antenna_nets == 0} break
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
  check_placement
  detailed_route \
    -droute_end_iter $droute_end_iteration \
    -output_drc build/route/drc.rpt \
    -verbose 1
}
save_stage build/route/route.odb

# Report what is left
set antenna_nets [check_antennas -report_file build/route/antenna.rpt]
set violations 0
if {[file exists build/route/drc.rpt]} {
  set file [open build/route/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route: $antenna_nets antenna nets, $violations detailed route violations"
