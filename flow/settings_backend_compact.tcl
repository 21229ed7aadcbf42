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

# Post-route stage
# The route stage took clock_branch_net_26 (15 delay cells in the lane band,
# pins within 440 x 140 um) up over the sign row to y = 1,823 um: 431 fF of
# wire where the placement estimate read about 130 fF, and its sinks arrived
# 0.74 ns later than estimated, at up to 3.635 ns (signoff-12). Clock nets
# over twice their estimate are routed again on guides of their own.
set clock_route_detour_ratio 2.0
