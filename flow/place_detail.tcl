# MCOR detailed placement

source flow/load.tcl
set out build/place/final.odb

load_stage build/place/repaired.odb

set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $out
