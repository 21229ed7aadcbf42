# MCOR synthesis

yosys -import
source flow/settings.tcl

set out $build_dir/synth
set rtl_files $::env(RTL_FILES)
set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$corner_slow.lib
file mkdir $out

# Read the kit cells and the SRAMs as black boxes
read_liberty -lib $cell_lib
foreach master $sram_masters {
  read_liberty -lib $kit_views/$master.lib
}

# Elaborate with the unit hierarchy kept
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Optimize at word level, each module on its own. Carry chains get a
# parallel prefix adder, because the default carry logic ripples in groups
# and left a 110-bit sum 15 ns over the period.
synth -top $design -run :fine
opt -full
synth -top $design -run fine:check -noabc -extra-map +/choices/$adder_map.v

# Keep register names for equivalence and debug
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Drive and load for the mapper
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints

# Map logic against the clock period. Modules named in delay_modules get the
# kit flow's script named in delay_script, which maps for delay, and the
# rest the default mapping.
if {[llength $delay_modules]} {
  abc -script $::env(FLOW_HOME)/scripts/$delay_script -liberty $cell_lib {*}$dont_use_args \
    -constr $out/abc.constr {*}$delay_modules
  abc -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D $clock_period_ps \
    {*}$delay_modules %n
} else {
  abc -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D $clock_period_ps
}

# Tie constants and clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_master HI -locell $tie_master LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped

# Give the mapped cells public names, so that flattening prefixes them with
# their unit's instance name
autoname

# Count cells by module before flattening
tee -q -o $out/stat.json stat -json -liberty $cell_lib
tee -o $out/stat.txt stat -liberty $cell_lib

# Flatten for place and route
flatten
opt_clean -purge
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/$design.v
tee -o $out/stat_flat.txt stat -liberty $cell_lib
