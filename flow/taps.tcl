# MCOR well taps

source flow/load.tcl
set out $build_dir/taps/taps.odb

load_liberty
read_db $build_dir/scan/scan.odb

tapcell -distance $tap_distance -tapcell_master $tap_master
global_connect

save_stage $out
