# MCOR hand-off views

source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set mode $::env(VIEW_MODE)
set corner_role $::env(VIEW_CORNER)
set corner [set corner_$corner_role]
file mkdir build/views

# Load one corner alone, because with several loaded the fast view takes the
# slow corner's clock-to-output
define_corners $corner_role
read_liberty -corner $corner_role $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty -corner $corner_role $kit_views/$master.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_views/$master.lef
}
read_db build/route/final.odb

# Read the parasitics ahead of the SDC, whose port budgets follow the
# extracted clock arrival
set ::clock_tree_built 1
read_spef build/route/final_$corner_role.spef
read_sdc constraints/$mode.sdc

# Write the timing model of this mode and corner
write_timing_model -library_name ${design}_${mode}_$corner_role build/views/${design}_${mode}_$corner_role.lib
puts "views: build/views/${design}_${mode}_$corner_role.lib"

# Write the constraints as read, once for each mode
if {$corner_role eq "slow"} {
  write_sdc build/views/${design}_$mode.sdc
  puts "views: build/views/${design}_$mode.sdc"
}

# Write the abstract and the netlist once
if {$mode eq "func" && $corner_role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/views/$design.lef
  write_verilog build/views/$design.v
  puts "views: build/views/$design.lef, build/views/$design.v"
}
