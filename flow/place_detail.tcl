# MCOR detailed placement

source flow/load.tcl
set out $build_dir/place/final.odb

set input $build_dir/place/repaired.odb
if {$spare_cells} {
  set input $build_dir/place/spares.odb
}
load_stage $input
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]

# Pad the tie cells by a site, because some neighbours break npc.2 against them
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
detailed_placement

# Repair once more and legalize again. Repair buffers long nets along a
# Steiner tree that crosses the SRAMs, and legalization moves the buffers
# that land on a macro by up to 220 um, which breaks their slew.
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
detailed_placement

optimize_mirroring
check_placement -verbose

save_stage $out
