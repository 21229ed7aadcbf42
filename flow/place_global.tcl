# MCOR global placement

source flow/load.tcl
set out $build_dir/place/global.odb

load_stage $build_dir/taps/taps.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pad the tie cells by a site, because some neighbours break npc.2 against them
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding

# Place for wire length only. The timing-driven mode rebuffers the worst nets
# at every pass, which took over 20 minutes at this size, so timing is
# repaired in the next stage instead. A level may name a few overflows at
# which the placer weights the critical nets.
if {[llength $place_timing_overflows]} {
  global_placement -density $place_density -timing_driven \
    -timing_driven_net_reweight_overflow $place_timing_overflows
} else {
  global_placement -density $place_density
}

save_stage $out
