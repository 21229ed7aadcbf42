# SRAM pin table

source flow/load.tcl

set input $build_dir/route/final.odb
if {[info exists ::env(SRAM_PIN_ODB)]} {
  set input $::env(SRAM_PIN_ODB)
}
set output $build_dir/route/sram_pins.txt
if {[info exists ::env(SRAM_PIN_TABLE)]} {
  set output $::env(SRAM_PIN_TABLE)
}
set ::clock_tree_built 1
load_stage $input

# Read the extraction at the slow corner, or estimate when none is given
if {[info exists ::env(SRAM_PIN_SPEF)]} {
  read_spef -corner slow $::env(SRAM_PIN_SPEF)
  puts "sram_pin_table: $input with $::env(SRAM_PIN_SPEF)"
} else {
  source $clock_rc_file
  estimate_parasitics -placement
  puts "sram_pin_table: $input, placement estimate"
}
read_sdc constraints/func.sdc
set scene [sta::find_scene slow]

# List every signal pin of every SRAM with its slew, load and driver. The
# load count leaves out antenna diodes.
set block [ord::get_db_block]
set file [open $output w]
puts $file [join {pin direction slew_ns load_ff driver driver_master distance_um loads} "\t"]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|csb[01]|web0|wmask0|din0|dout[01])} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/$pin_name]
    set slew [get_property $pin slew_max]
    lassign [$iterm getAvgXY] found x y
    set driver ""
    set driver_master ""
    set distance 0
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
        set driver_master [[[$other getInst] getMaster] getName]
        lassign [$other getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
      } elseif {![string match *__diode_* [[[$other getInst] getMaster] getName]]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
      set driver_master PORT
    }
    set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts $file [join [list [$inst getName]/$pin_name $direction [format %.3f $slew] \
      [format %.3f $load] $driver $driver_master [format %.0f $distance] $loads] "\t"]
  }
}
close $file
puts "sram_pin_table: $output"
