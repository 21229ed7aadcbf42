# Wire model dump

source flow/load.tcl
source flow/settings_backend.tcl
set_thread_count $threads

set input $build_dir/route/final.odb
if {[info exists ::env(WIRE_MODEL_ODB)]} {
  set input $::env(WIRE_MODEL_ODB)
}
set out_dir $build_dir/wire_model
if {[info exists ::env(WIRE_MODEL_DIR)]} {
  set out_dir $::env(WIRE_MODEL_DIR)
}
file mkdir $out_dir
puts "wire_model_dump: $input to $out_dir"

set ::clock_tree_built 1
load_stage $input
set_routing_layers -signal $signal_layers -clock $clock_layers
# Go back to the platform's model, or take the one named in WIRE_MODEL_SOURCE
source $layer_rc_file
if {[info exists ::env(WIRE_MODEL_SOURCE)]} {
  source $::env(WIRE_MODEL_SOURCE)
}

# List every net with its type and pins
set block [ord::get_db_block]
set file [open $out_dir/nets.txt w]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]:[[[$iterm getInst] getMaster] getName]:$direction"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]::PORT:[$bterm getIoType]"
  }
  puts $file "[$net getName]\t[$net getSigType]\t[join $pins { }]"
}
close $file
puts "wire_model_dump: [llength [$block getNets]] nets listed"

# Write the placement estimate with the signal model in force
estimate_parasitics -placement -spef_file $out_dir/placement.spef
puts "wire_model_dump: placement estimate written"

# Route globally as the route stage does, and write its estimate
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing -spef_file $out_dir/groute.spef
puts "wire_model_dump: global route estimate written"

# Write one estimate for each layer alone at 1 fF/um, which gives the
# length of every net's global route on that layer. set_layer_rc resets the
# resistance it is not given, so the platform's value is set with it.
set file [open $platform_dir/setRC.tcl]
set layer_resistance [dict create]
foreach {-> layer ohms} [regexp -all -inline -line {^set_layer_rc -layer (\S+) .*-resistance (\S+)} [read $file]] {
  dict set layer_resistance $layer $ohms
}
close $file
set layers [dict keys $layer_resistance]
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -capacitance 0.0 -resistance [dict get $layer_resistance $other]
  }
  set_layer_rc -layer $layer -capacitance 1e-3 -resistance [dict get $layer_resistance $layer]
  estimate_parasitics -global_routing -spef_file $out_dir/groute_$layer.spef
  puts "wire_model_dump: $layer lengths written"
}

# Write one estimate for each layer's resistance alone, and one for the
# kit's via resistances alone, with the platform's capacitance. The Elmore
# delay is linear in every resistance, so these split each load's delay by
# layer.
source $layer_rc_file
set file [open $platform_dir/setRC.tcl]
set layer_capacitance [dict create]
foreach {-> layer farads} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -capacitance (\S+)} [read $file]] {
  dict set layer_capacitance $layer $farads
}
close $file
set vias {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}
foreach probe [concat $layers via] {
  foreach layer $layers {
    set ohms [expr {$layer eq $probe ? [dict get $layer_resistance $layer] : 0.0}]
    set_layer_rc -layer $layer -capacitance [dict get $layer_capacitance $layer] -resistance $ohms
  }
  foreach {via ohms} $vias {
    set_layer_rc -via $via -resistance [expr {$probe eq "via" ? $ohms : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $out_dir/groute_r_$probe.spef
  puts "wire_model_dump: $probe resistance written"
}
