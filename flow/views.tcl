# MCOR hand-off views

source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set mode $::env(VIEW_MODE)
set corner_role $::env(VIEW_CORNER)
set corner [set corner_$corner_role]

# Pick the input and output folders, the routed block by default
set view_input $build_dir/route
if {[info exists ::env(VIEW_INPUT)]} {
  set view_input $::env(VIEW_INPUT)
}
set view_output $build_dir/views
if {[info exists ::env(VIEW_OUTPUT)]} {
  set view_output $::env(VIEW_OUTPUT)
}
set view_sdc_dir constraints
if {[info exists ::env(VIEW_SDC_DIR)]} {
  set view_sdc_dir $::env(VIEW_SDC_DIR)
}
file mkdir $view_output
puts "views: $mode at $corner_role from $view_input/final.odb into $view_output"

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
read_db $view_input/final.odb

# Read the parasitics ahead of the SDC, whose port budgets follow the
# extracted clock arrival
set ::clock_tree_built 1
read_spef $view_input/final_$corner_role.spef

# Read the mode's constraints without their set_driving_cell commands.
# write_timing_model counts a port's driving cell into every arc from that
# port (about 25 ps on a clock port), and the parent's own driver would add
# it again and hide hold misses at the top ('signoff help closing').
set file [open $view_sdc_dir/$mode.sdc]
set constraints [read $file]
close $file
set removed [regsub -all -line {^[ \t]*set_driving_cell([^\n]*\\\n)*[^\n]*$} $constraints "" constraints]
if {$removed == 0} {
  error "views: no set_driving_cell in $view_sdc_dir/$mode.sdc to leave out"
}
set view_sdc $view_output/${mode}_${corner_role}_without_drivers.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $view_sdc
file delete $view_sdc
puts "views: $removed set_driving_cell commands of $mode.sdc left out"

# Write the timing model of this mode and corner
set library $view_output/${design}_${mode}_$corner_role.lib
write_timing_model -library_name ${design}_${mode}_$corner_role $library
puts "views: $library"

# Write the constraints as read, without the driving cells, once for each
# mode
if {$corner_role eq "slow"} {
  write_sdc $view_output/${design}_$mode.sdc
  puts "views: $view_output/${design}_$mode.sdc"
}

# Write the abstract and the netlist once
if {$mode eq "func" && $corner_role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_output/$design.lef
  write_verilog $view_output/$design.v
  puts "views: $view_output/$design.lef, $view_output/$design.v"
}
