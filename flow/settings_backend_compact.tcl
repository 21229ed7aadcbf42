# MCOR compact derivative back-end settings

# Clock tree
# One branch net of 17 loads over 760 um took 0.89 ns with a 0.79 ns edge
# on the first trial tree and clocked the latest registers.
set clock_branch_slew 0.45
# The builder's partitions spanned macro rows, and branches in the lane band
# clocked leaves in the fine channel round G0 (compact-05).
set clock_region_loads 1
