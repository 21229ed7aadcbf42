# MCOR kit update ECO

source flow/load.tcl
source flow/settings_backend.tcl
source flow/eco_round.tcl
source flow/eco_repair.tcl
set_thread_count $threads

set eco_input $build_dir/route/final.odb
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
set eco_dir $build_dir/eco_kit
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
set kit_update_dir build/kit_update
if {[info exists ::env(KIT_UPDATE_DIR)]} {
  set kit_update_dir $::env(KIT_UPDATE_DIR)
}
file mkdir $eco_dir
puts "eco_kit: input $eco_input, kit update $kit_update_dir, output in $eco_dir, $threads threads"

# Updated extraction rules, with the kit's via resistances in ohms per cut
set rcx_rules_dir $kit_update_dir
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Read the banned masters and the swap procedures
source flow/kit_swap.tcl
set banned_masters [kit_swap_read_list $kit_update_dir/banned_cells.txt]
puts "eco_kit: [llength $banned_masters] banned masters"

# Load the frozen database with the updated parasitics. The placement
# estimate takes the flow's fitted signal model, scaled by the update, and
# only gives the resizer a wire model for the nets it changes; the
# SPEFs replace it on every net. The SDC is read after them, because the port
# budgets follow the extracted clock arrival.
set ::clock_tree_built 1
load_liberty
read_db $eco_input
source $kit_update_dir/setRC.tcl
source $kit_update_dir/signal_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $kit_update_dir/clock_rc.tcl
estimate_parasitics -placement
extract_corners $eco_input $eco_dir/frozen
read_sdc constraints/func.sdc
set_dont_use [concat $dont_use $banned_masters]
unset_case_analysis [get_ports $scan_enable_port]
report_state "frozen database, updated rules"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/electrical_before.rpt
puts "eco_kit: [check_antennas -report_file $eco_dir/antenna_before.rpt] antenna nets before the ECO"
report_time "loaded"

# Remove the fill and note the layout before the edits
remove_fill
set stage_script flow/eco_kit.tcl
set drop_list $eco_dir/eco_drop_list.txt
start_drop_list
record_layout

# Open the global routes for the edits
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
global_route -start_incremental {*}[global_route_flags]

# Replace every banned instance and connect the new cells' supplies
set file [open $kit_update_dir/signal_rc.tcl]
if {![regexp -line {^set_wire_rc -signal .*-capacitance (\S+)} [read $file] -> wire_capacitance]} {
  error "eco_kit: no signal wire model in $kit_update_dir/signal_rc.tcl"
}
close $file
set swap [kit_swap_banned $banned_masters 1 [expr {$wire_capacitance * 1e3}]]
dict for {master count} [dict get $swap counts] {
  puts "eco_kit: $count $master replaced"
}
puts "eco_kit: [dict get $swap upsized] output stages sized up for their load"
global_connect
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $banned_masters} {
    incr left
  }
}
if {$left > 0} {
  error "eco_kit: $left banned instances left after the swap"
}

# Estimate the wires again, because the swap edits the database outside the
# resizer, which otherwise stops on EST-0104. Then read the extraction back
# without the nets that the swap touched: their SPEF networks still end on
# the removed cells' pins, so they would hide the new cells' loads from the
# repair. Those nets keep the placement estimate.
set touched [dict create]
foreach name [dict get $swap nets] {
  dict set touched [string map {\\ {}} $name] 1
}
estimate_parasitics -placement
read_untouched_spef $eco_dir/frozen $touched
report_state "banned cells replaced, new wires estimated"

# Repair slew and capacitance, then setup and hold with a margin. The limits
# get 20% of margin, because the new wires are estimated until the next
# extraction, and the fitted model reads single nets with a spread of 18%.
# The setup margin is the tree stage's 0.3 ns. Note that rerouted nets of
# the dense u_fine block came back with up to three times their frozen
# capacitance (eco-04), which no margin here covers, so the second round
# repairs them on their extraction.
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
save_stage $eco_dir/eco.odb
report_time "routed"

# Judge the routed result on its own extraction
extract_corners $eco_dir/eco.odb $eco_dir/eco
report_state "after routing"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/electrical_after.rpt
report_time "done"
