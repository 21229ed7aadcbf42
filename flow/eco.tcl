# MCOR post-route repair

source flow/load.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set eco_input build/route/route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
set eco_output build/route/eco.odb
if {[info exists ::env(ECO_OUTPUT)]} {
  set eco_output $::env(ECO_OUTPUT)
}
set eco_dir [file dirname $eco_output]
file mkdir $eco_dir
puts "eco: input $eco_input, output $eco_output"

# Extraction rules of the kit, with its via resistances in ohms per cut
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Extract a saved database at the slow and fast corners into NAME_slow.spef
# and NAME_fast.spef beside the output. This runs in a session of its own,
# because extraction rewrites the wires and drops the router's patches.
proc extract_corners {odb} {
  global threads rcx_rules_dir via_resistances eco_dir
  set prefix $eco_dir/[file rootname [file tail $odb]]
  set script "[list set_thread_count $threads]\n[list read_db $odb]\n"
  foreach {layer ohms} $via_resistances {
    append script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms\n"
  }
  append script "define_process_corner -ext_model_index 0 X\n"
  foreach {corner rules} {slow max fast min} {
    file delete ${prefix}_$corner.spef
    append script [list extract_parasitics -ext_model_file $rcx_rules_dir/rules.openrcx.sky130A.$rules.calibre] "\n"
    append script [list write_spef ${prefix}_$corner.spef] "\n"
  }
  exec openroad -no_init -exit << $script > ${prefix}_extract.log 2>@ stderr
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef]} {
      error "eco: extraction of $odb wrote no ${prefix}_$corner.spef, see ${prefix}_extract.log"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  puts "eco: parasitics of $odb read from ${prefix}_slow.spef, ${prefix}_fast.spef"
}

# Print the electrical misses and the slack at both corners
proc report_state {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "eco: %s: %d slew and %d capacitance misses, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $label $slew $capacitance $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Name each pin of a net with its cell, master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Count the router's markers in a report
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Load the routed database with the sign-off parasitics. The SDC is read
# after them, because the port budgets follow the extracted clock arrival.
set ::clock_tree_built 1
load_liberty
read_db $eco_input
extract_corners $eco_input
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
report_state "before repair"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/electrical_before.rpt

# Remove any fill before the edits
remove_fillers

# Add diodes on the nets that break the antenna rule already. Their new
# wires are routed together with the repair, which saves a routing pass.
set antenna_nets [check_antennas -report_file $eco_dir/antenna_before.rpt]
puts "eco: $antenna_nets antenna nets before repair"
if {$antenna_nets > 0} {
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
}

# Record every cell and the pins of every net, to find what the repair changes
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Open the global routes for the edits
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
global_route -start_incremental

# Repair slew and capacitance, then setup and hold with a margin. The limits
# get 10% of margin, because the new wires are estimated until the next
# extraction.
set eco_slew_margin 10
set eco_cap_margin 10
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
  -max_utilization $cts_max_utilization
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
  -max_utilization $cts_max_utilization
report_state "after repair, new wires estimated"

# Legalize the new and resized cells alone. Every other cell is locked
# for the placer and released after. Tie cells stay free, so that the placer
# can restore their padding where a grown neighbour took it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[[$inst getMaster] getName] eq $tie_master} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] of [llength [$block getInsts]] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Drop the wires of every net whose pins changed or moved, so that the
# router connects them afresh
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $eco_dir/congestion_eco.rpt

# Route the changes in detail
detailed_route \
  -droute_end_iter $droute_end_iteration \
  -output_drc $eco_dir/eco_drc.rpt \
  -verbose 1

# Repair the antennas that the new wires break, and route again, for a few
# rounds at most
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $eco_dir/eco_antenna.rpt]
  puts "eco: antenna round $round, $antenna_nets nets over the rule"
  if {$antenna_nets == 0} break
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
  check_placement
  detailed_route \
    -droute_end_iter $droute_end_iteration \
    -output_drc $eco_dir/eco_drc.rpt \
    -verbose 1
}
save_stage $eco_output

# Judge the result on its own extraction
set antenna_nets [check_antennas -report_file $eco_dir/eco_antenna.rpt]
puts "eco: $antenna_nets antenna nets, [count_violations $eco_dir/eco_drc.rpt] detailed route violations"
extract_corners $eco_output
report_state "after routing"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/electrical_after.rpt
