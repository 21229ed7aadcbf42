# MCOR compact derivative back-end settings

# Clock tree
# One branch net of 17 loads over 760 um took 0.89 ns with a 0.79 ns edge
# on the first trial tree and clocked the latest registers.
set clock_branch_slew 0.45
# The builder's partitions spanned macro rows, and branches in the lane band
# clocked leaves in the fine channel round G0 (compact-05).
set clock_region_loads 1
# Eight root buffers at the pin, each for a part of the first level
set clock_root_count 8
# The root nets of clock_root and clock_root_3 (six and seven branch
# buffers up to 1.3 mm from the pin) read 1.0 and 0.75 ns of slew at their
# far loads at placement and 1.11 and 1.02 ns on the extraction, over the
# limit of 1.0 ns (compact-09). Splitting them after routing moved their
# sinks by up to 0.45 ns (trial on compact-09's routed database), so they
# are split here, before the balance.
set clock_root_slew 0.6
# The derivative's first branch level keeps the builder's sizes, with which
# its tree closed (compact-18)
set clock_first_level_upsize 0
# The tree clocked its registers from 1.84 to 3.10 ns at placement
# (compact-08). Early drivers get delay cells until every sink is within
# 0.4 ns of the latest at placement, which leaves room under the skew limit
# of 0.6 ns for the routed tree on the scaled rules.
set clock_skew_target 0.4

# Global route
# With wires held to 500 um, the repair at global route buffered 900 long
# wires with 1,274 buffers, and the global route after it did not converge:
# the incremental one still ran after 40 minutes (compact-07), and a full
# one overflowed by 152 (compact-08). At 1,000 um the repair inserted 355
# buffers and the incremental route finished (compact-08). Slew and
# capacitance are still repaired with their margins on the global routes.
set route_max_wire_length 1000

# The clock root nets run from the pin on the south edge through the 60 um
# gaps of both fine rows to the lane band, on met3 and met4 only. In
# compact-12 the global route without the resistance-aware mode (now set for
# every level) took clock_root_split_4_net 2,629 um for 1,633 um between its
# pins; in that mode every root net but one came within 1.08 times its span.

# Post-route stage
# The route stage took clock_branch_net_26 (15 delay cells in the lane band,
# pins within 440 x 140 um) up over the sign row to y = 1,823 um: 431 fF of
# wire where the placement estimate read about 130 fF, and its sinks arrived
# 0.74 ns later than estimated, at up to 3.635 ns (signoff-12). Clock nets
# over twice their estimate are routed again on guides of their own.
set clock_route_detour_ratio 2.0

# The route stage took the scan enable nets of the upper lane band, such as
# net18915 (buf_16, 23 loads within 454 x 60 um), over the sign row to
# y = 1,835 um: 2.7 mm of wire, 637 fF extracted against 261 fF estimated,
# and 2.52 ns of slew at their SCE pins (compact-09). The global route's
# guides already ran there. Signal nets over twice their estimate are routed
# again on guides of their own, as clock nets are.
set signal_route_detour_ratio 2.0

# The tree's balance worked on the placement estimate, and of its 1,429
# delay cells those on the latest paths read 0.3 to 0.45 ns later on the
# extraction: sinks behind delay cells reached 3.252 ns, where the latest
# sink without one was at 3.118 ns (compact-09). The post-route stage takes
# out the delay cells whose sinks the extraction puts after 3.1 ns. A first
# trial at 3.05 ns took out 221 cells, where the latest sink is set by the
# paths without one anyway.
set clock_trim_target 3.1

# clk_fab's free registers, the input registers of s_axis_ among them,
# arrive at about 1.12 to 1.20 ns, and its gated word registers (512 of its
# sinks) at about 2.0 ns; the port registers are held to within 0.6 ns
# of the mean arrival (1.764 ns), which u_ingest.in_data[36] missed at
# 1.116 ns (compact-09). The post-route stage delays the early part.
set clock_port_clocks {clk_fab}

# With the root nets routed across the rows, signoff-14's routed tree read
# clk_core at 2.411 to 3.101 ns on the extraction, 0.69 ns of skew against
# the limit of 0.6 ns: 493 sinks under 2.55 ns, where the balance at
# placement had put every sink at 2.576 ns or later (the earliest,
# u_peak.row_buffer[47][8], behind clock_root_split_1 in the west column).
# The post-route stage delays the early part to within 0.5 ns of the latest
# sink.
set clock_skew_clocks {clk_core}
set clock_skew_window 0.5

# Scan enable net19706 to 42 clock gate SCE pins was over the antenna rule
# after each of three post-route rounds, at another gate each time, since a
# buffer round routes the whole net again (compact-09). Diodes beside each
# gate pin of the net closed it in a trial on compact-09's routed database.
set antenna_net_diodes 1

# After those reroutes, 23 pins stayed over the slew limit of 1.0 ns in a
# trial of the post-route stage on compact-09's routed database: scan enable
# net18914 (buf_16, 17 loads, 1.7 mm) at 1.12 ns among them. The post-route
# stage splits such signal nets, with 10% of the limit in hand.
set post_split_slew 0.9

# The post-route stage repaired hold to zero at the slow and fast corners,
# and routing the repair moved a few paths by some picoseconds: signoff-13
# kept 3 ps at ff, and in signoff-14 one scan path into
# u_parser.g_sign_pair[1].pair_rows[15] missed hold by 7.9 ps at tt (which
# the flow does not time) and 0.9 ps at ff. The derivative's post-route
# repair keeps 30 ps.
set post_route_hold_margin 0.03

# The full global route of the third antenna round stopped on a range error
# in compact-16: the buffered nets get guides by hand
set route_antenna_buffer_guides 1
