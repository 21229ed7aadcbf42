# MCOR placement repair

source flow/load.tcl
set out build/place/repaired.odb

load_stage build/place/global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement

# Free the scan enable and the test mode input, which functional mode holds
# at 0. Under case analysis buffer_ports and repair skip them, and the bare
# scan_mode net read 1.33 ns of slew at sign-off.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports scan_mode]

# Remove the buffers that synthesis left behind tie cells, so that every
# load gets a tie cell of its own. Those at the tied scan outputs stay,
# because scan stitching hangs them on the chains. Repair leaves a constant net alone, and
# one such buffer drove addr1[0] of both template macros at 3.47 ns.
set block [ord::get_db_block]
set tied_buffers {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} continue
  if {[llength [$output_net getBTerms]] > 0} continue
  foreach iterm [$input_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tie_master} {
      lappend tied_buffers [$inst getName]
      break
    }
  }
}
puts "place_repair: [llength $tied_buffers] buffers on tied nets removed"
if {[llength $tied_buffers] > 0} {
  remove_buffers {*}$tied_buffers
}

# Buffer the ports, split tie fanout, then fix slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 $tie_master/HI
repair_tie_fanout -separation 2 $tie_master/LO
repair_design -max_utilization $repair_max_utilization \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement

# Fix setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization

# Clean up the slews that the timing moves left
repair_design -max_utilization $repair_max_utilization \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_worst_slack -max
report_tns

save_stage $out
