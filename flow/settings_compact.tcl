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

# Spare cells. A cluster of the updated kit's cells stands on a grid over
# the west column, the lane band and the fine channel, and beside the
# control logic that a change of function is most likely to touch. At this
# pitch the farthest logic cell stood 222 um from a cluster in compact-15,
# inside the 250 um reach that the floorplan check holds.
set spare_cells 1
set spare_cluster {
  sdfrtp_1 2 nand2_2 2 nor2_2 2 inv_2 2 xor2_1 1 xnor2_1 1 mux2_2 1
  a21oi_2 1 o21ai_2 1 and2_2 1 buf_4 1 diode_2 1 clkbuf_4 1 conb_1 1
}
set spare_pitch 200.0
set spare_reach 250.0
set spare_half_width 24.0
set spare_half_height 16.0
set spare_target_offset 30.0
set spare_targets {
  result 4 {u_result.queue* u_result.session* u_result.word_index* u_result.m_res_t*}
  sequencer 2 {u_sequencer.*valid* u_sequencer.*start* u_sequencer.*count* u_sequencer.*ended*
    u_sequencer.*done* u_sequencer.peak_* u_sequencer.*slot* u_sequencer.*reading* u_sequencer.gray_owned}
  select 2 {u_select.state* u_select.pass* u_select.count_q* u_select.status* u_select.winner_valid}
  parser 2 {u_parser.in_packet u_parser.packet_* u_parser.payload_count* u_parser.error_*
    u_parser.loading u_parser.*_valid}
}
