# MCOR post-route repair

source flow/load.tcl
source flow/settings_backend.tcl
source flow/eco_round.tcl
source flow/eco_repair.tcl
set_thread_count $threads

set eco_input $build_dir/route/route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
set eco_output $build_dir/route/eco.odb
if {[info exists ::env(ECO_OUTPUT)]} {
  set eco_output $::env(ECO_OUTPUT)
}
set eco_dir [file dirname $eco_output]
file mkdir $eco_dir
puts "eco: input $eco_input, output $eco_output, $threads threads"

# Via resistances of the kit in ohms per cut
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set layer_rc $layer_rc_file
set signal_rc $signal_rc_file
set clock_rc $clock_rc_file

# Take the rules, wire models and banned cells of a kit update instead
if {[info exists ::env(KIT_UPDATE_DIR)]} {
  set kit_update_dir $::env(KIT_UPDATE_DIR)
  set rcx_rules_dir $kit_update_dir
  set layer_rc $kit_update_dir/setRC.tcl
  set signal_rc $kit_update_dir/signal_rc.tcl
  set clock_rc $kit_update_dir/clock_rc.tcl
  set file [open $kit_update_dir/banned_cells.txt]
  lappend dont_use {*}[read $file]
  close $file
  puts "eco: kit update $kit_update_dir"
}

# Load the routed database with the kit's parasitics. The placement estimate
# comes first and only gives the resizer a wire model for the nets it
# changes, because read_spef leaves it none; the SPEFs replace it on every
# net. The SDC is read after them, because the port budgets follow the
# extracted clock arrival.
set ::clock_tree_built 1
load_liberty
read_db $eco_input
source $layer_rc
source $signal_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
source $clock_rc
estimate_parasitics -placement
extract_corners $eco_input $eco_dir/[file rootname [file tail $eco_input]]
read_sdc constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
report_state "before repair"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/electrical_before.rpt
puts "eco: [check_antennas -report_file $eco_dir/antenna_before.rpt] antenna nets before repair"
report_time "loaded"

# Remove any fill and note the layout before the edits. Antennas are
# repaired only once the patch is routed, so that no diode joins the patch.
remove_fill
set stage_script flow/eco.tcl
set drop_list $eco_dir/[file rootname [file tail $eco_output]]_drop_list.txt
start_drop_list
record_layout

# Open the global routes for the edits
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
global_route -start_incremental {*}[global_route_flags]

# Repair slew and capacitance, then setup and hold with a margin. The limits
# get 20% of margin, because the new wires are estimated until the next
# extraction, and the fitted model reads single nets with a spread of 18%.
set eco_slew_margin 20
set eco_cap_margin 20
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
  -max_utilization $cts_max_utilization
buffer_slow_drivers $eco_dir/electrical_repaired.rpt
repair_setup_checked -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_utilization $cts_max_utilization
report_state "after repair, new wires estimated"
report_time "repaired"

# Legalize and route the changes
place_changes
report_time "placed"
route_changes $eco_dir
save_stage $eco_output
report_time "routed"

# Judge the result on its own extraction
extract_corners $eco_output $eco_dir/[file rootname [file tail $eco_output]]
report_state "after routing"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/electrical_after.rpt
report_time "done"
