# MCOR placement repair

source flow/load.tcl
set out build/place/repaired.odb

load_stage build/place/global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement

# Free the scan enable, which functional mode holds at 0, so that its tree
# is repaired for shift too
unset_case_analysis [get_ports $scan_enable_port]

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
