# MCOR final database and GDS

source flow/load.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_stage build/route/route.odb

# Fill the empty sites, with decoupling cells where they fit
filler_placement [concat $decap_masters $fill_masters]
global_connect
check_placement

# Write the database, the DEF and the netlist before extraction, which
# drops the router's patches
save_stage build/route/final.odb
write_def build/route/final.def
write_verilog build/route/final.v
write_verilog -include_pwr_gnd build/route/final_power.v
puts "final: build/route/final.def, build/route/final.v"

# Extract parasitics for the hand-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/route/final.spef
puts "final: build/route/final.spef"

# Stream the GDS with the kit's cells and the SRAMs. The layer file names
# its LEFs relative to the DEF, so a copy is written beside it.
set sram_gds_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
set layout_files [glob $platform_dir/gds/*.gds]
foreach master $sram_masters {
  lappend layout_files $sram_gds_dir/$master.gds
}
set lef_files [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lef_files [file normalize $kit_views/$master.lef]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sky130hd.lyt \
  --output build/route/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir [file normalize build/route] >@ stdout 2>@ stderr
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=build/route/final.def \
  -rd in_files=[join $layout_files " "] \
  -rd seal_file= \
  -rd out_file=build/route/final.gds \
  -rd tech_file=build/route/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: build/route/final.gds"
