# MCOR back-end settings

# Run
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Clock tree
# The trunk runs on met3 and met4, so the tree is estimated with met4's
# resistance and capacitance per micron.
set clock_wire_layer met4
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Buffers every 800 um along the builder's branches. At 400 um the clk_core
# tree had one level more and arrived about 0.15 ns later.
set clock_buffer_distance 800
# Leaf clusters of 30 flops within 100 um keep each leaf net under 0.1 pF,
# which a leaf clkbuf_16 drives with under 0.2 ns of slew.
set clock_cluster_size 30
set clock_cluster_diameter 100
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
# A gate copy drives at most this many registers, which keeps its output
# under about 45 fF and the registers' clock slew under 150 ps at typical.
set clock_gate_group_size 10
# Each gate copy stands at the centre of its registers rather than at the
# leaf buffer that it replaces. In signoff-18's derivative three copies of
# u_peak's row gate stood 80 to 160 um from their registers, whose clock
# pins read 161.7 to 162.7 ps of slew at typical (23 pins over the limit of
# 150 ps).
set clock_gate_copy_at_group 1
# Root buffers at the clk_core pin, each for a part of the first level
set clock_root_count 4
# Fanout limit of the clk_core branch nets once the gates are copied
set clock_branch_fanout 16
# An SRAM clock pin farther than this (um) from its leaf gets a second
# buffer. At 400 um the single buffer gave 149 ps at typical on the pin.
set clock_macro_reach 250
# Leaf nets are split until their clock pins are within this slew (ns) at
# the slow corner on placement. Typical slew runs at about 0.63 of the slow
# one, and the global route read 30-flop leaves at 0.22 ns where placement
# read 0.19 ns.
set clock_leaf_slew 0.165
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 400
# Branch nets are split until their driver is within this slew (ns) at the
# slow corner on placement, and root nets until their loads are within this
# slew. Without the splits, the frozen block's routed tree at ab000f2 clocked
# its latest 1,214 sinks after 3.0 ns, up to 3.211 ns (signoff-17's route
# stage): clock_root_net_1 ran 1.8 mm from the pin to a clkbuf_8 with no
# buffer between (guides 939 um on met3, 1,599 um on met4), and that
# clkbuf_8 drove 16 branch buffers over 1.5 mm of guides; the sinks arrived
# 0.77 ns at the root buffer's output, 1.99 ns behind the clkbuf_8 and
# 2.78 ns behind the branch buffer. The compact derivative's values, set for
# the same kind of root and branch nets (compact-05 to compact-09), serve
# every level.
set clock_branch_slew 0.45
set clock_root_slew 0.6
# The first branch level (the loads of the root nets) gets the root
# buffer's master (flow/cts.tcl). On signoff-18's placement of the frozen
# block the tree with the splits above read its latest sink at 3.065 ns at
# placement; with the four first-level buffers made clkbuf_16, at 2.927 ns
# (u_sign0's clk0 pin, 1.3 mm from the nearest leaf), and the balance then
# put every sink from 2.523 ns on. A builder given clkbuf_16 alone made the
# same tree. A third buffer halfway to far SRAM clock pins made it later
# (3.122 ns), and was dropped.
set clock_first_level_upsize 1
# The drivers of early clk_core sinks get a delay cell in front, until every
# sink is within this (ns) of the latest one at placement, which leaves room
# under the skew limit of 0.6 ns for the routed tree: the frozen block's
# routed tree at ab000f2 clocked sinks from 2.058 ns (behind
# clock_root_net_2) to 3.211 ns, 1.153 ns of skew (signoff-17). The
# delays are those of the kit's Liberty at the slow corner into about 4.5 fF
# at 0.22 ns of input slew. A cell is chosen only where it keeps the
# driver's latest sink this guard (ns) before the tree's latest.
set clock_skew_target 0.4
set clock_delay_masters {
  sky130_fd_sc_hd__clkbuf_2 0.255
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.427
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.553
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.949
}
set clock_delay_guard 0.05
# Where a level sets this, branch loads beyond a macro from their driver
# move to a buffer of the same level on their side
set clock_region_loads 0

# Timing repair after the tree
# The late kit update's 12% more wire capacitance on met1 to met3 costs
# 0.32 ns on the worst path of route-02, so repair keeps that much in hand.
set cts_setup_margin 0.3
set cts_hold_margin 0.05
set cts_max_utilization 75

# Global route
set congestion_iterations 100
# Longest wire (um) that the repair at global route leaves to one driver. A
# 720 um net from a buf_8 into a buf_16 and a diode read 1.13 ns of slew on
# the kit's extraction in signoff-06, where the estimate had read it under
# the 25% margin.
set route_max_wire_length 500
# Start detailed routing only if setup is within this of closure at global route
set route_wns_floor -0.3
# Every global route of the route and post-route stages runs in the
# router's resistance-aware mode, which routes clock nets ahead of the others
# and weighs the wire resistance of the nets it finds critical. Without it,
# the first global route of the frozen block at 0097a5d put clock_root_net
# on met1 and met2 (593 and 642 um of guides, 338 um on met3 and met4),
# clock_root_net_2 (117 and 676 um) and clock_macro_net_19 (90 and 476 um),
# and clk_core reached 3.308 ns with 1.203 ns of skew after routing
# (signoff-16). With it, on the same tree, none of the three kept over
# 100 um on met1 and met2, and setup read +0.12 ns at global route after the
# repair (+0.13 ns without).
set route_resistance_aware 1

# The options that each global route call adds for the level's settings
proc global_route_flags {} {
  if {$::route_resistance_aware} {
    return {-resistance_aware}
  }
  return {}
}

# Route stage: a clock net without registers that the incremental route
# after the repair or a diode round takes onto met1 and met2 over this
# length (um) keeps its earlier guides. Even in resistance-aware mode the
# incremental route after the repair took the frozen block's
# clock_root_net_2 back onto met2 (649 um of guides; trial on signoff-16's
# tree)
set route_keep_clock_guides 1
set route_clock_low_layer_limit 100.0
# Route stage: the SRAM pin nets that placement repair held are held again
# for the repair at global route. Released, the repair's wire length limit
# buffered u_gray2's din0[29] from 156 um in the derivative (compact-15) and
# the frozen block's din0[24] from 68 um (signoff-20)
set route_hold_sram_pin_nets 1
# Route stage: the cells of those clock nets are held in place while the
# repair's cells are legalized, so that their earlier guides still fit
set route_lock_clock_cells 1
# Route stage: from the third antenna round, each antenna buffer's nets get
# guides by hand instead of a full global route (1 for the compact
# derivative)
set route_antenna_buffer_guides 0

# Post-route stage and clock trim: hold margin (ns) of their hold repair,
# which times the slow and fast corners. 0 repairs to zero, as the released
# blocks do.
set post_route_hold_margin 0.0
# Post-route stage: an SRAM pin net that the kit's extraction reads over
# this load (fF) at the slow corner loses its wires and is routed again.
# The pin target is 22 fF.
set sram_pin_route_load 20.0
# Post-route stage: a clock net whose extracted capacitance at the slow
# corner exceeds its placement estimate by this factor, and by 50 fF, loses
# its wires and is routed again on guides of its own. 0 leaves clock nets
# as routed, as the released blocks do.
set clock_route_detour_ratio 0
# Post-route stage: the same for signal nets. 0 leaves them as routed.
set signal_route_detour_ratio 0
# Post-route stage: a signal net of a buf_8 to buf_16 whose loads the
# extraction puts over this slew (ns) at the slow corner is split in two by
# a copy of its driver. 0 splits none, as the released blocks do.
set post_split_slew 0
# Post-route stage: a clk_core delay cell whose latest sink the extraction
# of the routed stage puts after this arrival (ns) at the slow corner is
# taken out (flow/clock_trim.tcl), where that keeps its earliest sink at or
# after the tree's earliest. 0 keeps every delay cell, as the released
# blocks do.
set clock_trim_target 0
# Post-route stage: in each clock named here, the highest tree cell whose
# sinks all arrive more than clock_port_window (ns) before the mean sink
# arrival at the slow corner gets a delay cell in front, the shortest of
# clock_delay_masters that brings its earliest sink into that window.
set clock_port_clocks {}
set clock_port_window 0.45
# Post-route stage: in each clock named here, the highest tree cell whose
# sinks all arrive more than clock_skew_window (ns) before the clock's
# latest sink at the slow corner gets the shortest delay cell of
# clock_delay_masters that brings its earliest sink within that window, as
# the compact derivative needed after routing (signoff-14)
set clock_skew_clocks {clk_core}
# The window is 0.4 ns, under the frozen block's own margin of 0.45 ns on
# skew: at 0.5 the stage added no delay cell to signoff-19's frozen tree,
# which kept 0.462 ns of skew (2.202 to 2.664 ns) and failed that margin.
set clock_skew_window 0.4

# Antennas
set diode_master sky130_fd_sc_hd__diode_2
# Two passes at global route. Later passes mostly add diodes that find no
# room beside their gate and protect nothing (route-03), and the rounds
# after detailed routing buffer such gates instead.
set antenna_iterations 2
set antenna_ratio_margin 30
# Where set, a net over the rule after detailed routing in the post-route
# and ECO stages, once nets were routed on their own, gets a diode beside
# each of its gate pins in place of a buffer. 0 keeps the buffers, as the
# released blocks do.
set antenna_net_diodes 0

# Detailed route
set droute_end_iteration 64

# Fill
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# Back-end settings of the compact derivative
if {$level eq "mcor_compact"} {
  source flow/settings_backend_compact.tcl
}
