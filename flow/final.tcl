# MCOR final database and GDS

source flow/load.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set final_input $build_dir/route/route.odb
if {[info exists ::env(FINAL_INPUT)]} {
  set final_input $::env(FINAL_INPUT)
}
set final_dir $build_dir/route
if {[info exists ::env(FINAL_DIR)]} {
  set final_dir $::env(FINAL_DIR)
}
file mkdir $final_dir
puts "final: input $final_input, output in $final_dir"

set ::clock_tree_built 1
load_stage $final_input

# Fill the empty sites, with decoupling cells where they fit
filler_placement [concat $decap_masters $fill_masters]
global_connect
check_placement

# Write the database, the DEF and the netlist before extraction, which
# drops the router's patches
save_stage $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v
write_verilog -include_pwr_gnd $final_dir/final_power.v
puts "final: $final_dir/final.def, $final_dir/final.v"

# Set the kit's via resistances in ohms per cut, which the technology LEF
# leaves out
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract parasitics for the hand-off, one rule set for each corner. A kit
# update gives its own folder of rules.
if {[info exists ::env(RCX_RULES_DIR)]} {
  set rcx_rules_dir $::env(RCX_RULES_DIR)
}
puts "final: extraction rules from $rcx_rules_dir"
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rcx_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $final_dir/final_$corner.spef
  puts "final: $final_dir/final_$corner.spef"
}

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
  --output $final_dir/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir [file normalize $final_dir] >@ stdout 2>@ stderr
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$final_dir/final.def \
  -rd in_files=[join $layout_files " "] \
  -rd seal_file= \
  -rd out_file=$final_dir/final.gds \
  -rd tech_file=$final_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: $final_dir/final.gds"
