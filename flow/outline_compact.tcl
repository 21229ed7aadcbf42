# MCOR compact derivative outline
# The die may take at most 4.5 mm2 at 1.28 to 1.32 width over height. With
# the core 10.12 um (22 sites) and 10.88 um (4 rows) inside the die on each
# side, 676 rows give a die 1,860.48 um high, and 5,214 sites the widest die
# under the limit: 2,418.68 x 1,860.48 um, 4,499,906 um2, 1.300.
set core_width 2398.44
set core_height 1838.72
