# MCOR ECO patch mapping onto spare masters

yosys -import
set dir $::env(ECO_PATCH_DIR)
set liberty $::env(ECO_PATCH_LIBERTY)

# Read the spare masters and keep every other cell out
set file [open $dir/spare_masters.txt]
set spare_masters [split [string trim [read $file]]]
close $file
set file [open $liberty]
set cells [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} [read $file]]
close $file
set dont_use_args {}
foreach {match cell} $cells {
  if {$cell ni $spare_masters} {
    lappend dont_use_args -dont_use $cell
  }
}
puts "eco_patch_map: [llength $spare_masters] spare masters, [expr {[llength $dont_use_args] / 2}] cells kept out"

# Map the patch
read_liberty -lib $liberty
read_verilog $dir/patch.v
synth -top eco_patch -flatten
abc -liberty $liberty {*}$dont_use_args
opt_clean -purge
check -assert -mapped
tee -o $dir/patch_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $dir/patch_mapped.v
