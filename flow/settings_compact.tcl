# MCOR compact derivative settings

# Updated kit from synthesis on: the banned cells stay out of every step
# that picks cells, and every estimate and extraction takes the scaled rules
set kit_update_dir build/kit_update
set file [open $kit_update_dir/banned_cells.txt]
set banned_cells [read $file]
close $file
lappend dont_use {*}$banned_cells
set layer_rc_file $kit_update_dir/setRC.tcl
set signal_rc_file $kit_update_dir/signal_rc.tcl
set clock_rc_file $kit_update_dir/clock_rc.tcl
set rcx_rules_dir $kit_update_dir

# Without the full adder and three-input XOR cells the default mapping took
# the final adder of each eight-product sum in u_fine to a ripple of maj3
# cells, 2.0 ns over the period at placement. The kit flow's speed script
# restructures it for 5% more cells.
set delay_modules {mcor_fine*}
set delay_script abc_speed.script

# Outline and floorplan. The utilization is that of the placed design
# before repair (cells after scan replacement, taps and macros over the
# core), which the outline sets here rather than the reverse.
set outline_file flow/outline_compact.tcl
set utilization 0.626
set result_macro_row sign
set east_pocket_keepout 1
# A fine channel of 230 um leaves the lane band 251 um high. At 260 um the
# band was 217 um and its global route overflowed (compact-03).
set fine_channel 230.0

# Placement
# Two timing passes of global placement weight the critical nets. With
# wire-length placement u_fine.product_sum[0][17] stood 700 um from the
# adder that drives it (compact-04); with these passes placement repair
# ended at +0.10 ns (compact-07).
set place_timing_overflows {64 29}
