# Clock tree path breakdown
#
# Splits the gap between the block's own clock arrival table (the clock
# tree dump: the mode's whole SDC, with its derates and the ports' driving
# cells) and the timing models' min_clock_tree_path and max_clock_tree_path
# (written by flow/views.tcl without the driving cells). One session loads
# one corner and one variant of the mode's SDC:
#
#   whole        the SDC as it stands
#   no_drivers   without its set_driving_cell commands (as the views read it)
#   no_derates   without its set_timing_derate commands
#   neither      without both
#
# and prints, for each clock, the earliest and latest late arrival and the
# earliest and latest early arrival at its register clock pins and at its
# macro clock pins, the sinks that the clock tree dump lists, and the late
# arrival and slew at the inputs on each clock port's net. Parasitics
# come from the route stage's SPEF of that corner, as the views read them.
#
# BREAK_INPUT (folder with final.odb and final_CORNER.spef), BREAK_SINKS
# (the clock tree dump of the same database, mode and corner), BREAK_MODE,
# BREAK_CORNER (slow, typical, fast), BREAK_VARIANT

source flow/settings.tcl
set_thread_count 1

set input $::env(BREAK_INPUT)
set mode $::env(BREAK_MODE)
set corner_role $::env(BREAK_CORNER)
set variant $::env(BREAK_VARIANT)
set sinks_file $::env(BREAK_SINKS)
set corner [set corner_$corner_role]
if {[lsearch {whole no_drivers no_derates neither} $variant] < 0} {
  puts "clock_path_breakdown: Error: unknown variant $variant"
  exit 1
}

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
read_db $input/final.odb
set ::clock_tree_built 1
read_spef $input/final_$corner_role.spef

# Take out the commands that the variant leaves out, and fail if there are
# none to take out
set file [open constraints/$mode.sdc]
set constraints [read $file]
close $file
foreach {command wanted} {set_driving_cell {no_drivers neither} set_timing_derate {no_derates neither}} {
  if {[lsearch $wanted $variant] < 0} continue
  set pattern "^\[ \t\]*$command"
  append pattern {([^\n]*\\\n)*[^\n]*$}
  set removed [regsub -all -line $pattern $constraints "" constraints]
  if {$removed == 0} {
    puts "clock_path_breakdown: Error: no $command in constraints/$mode.sdc"
    exit 1
  }
  puts "clock_path_breakdown: $removed $command commands left out"
}
set sdc [file tempfile sdc_path .sdc]
puts -nonewline $sdc $constraints
close $sdc
read_sdc $sdc_path
file delete $sdc_path

puts "clock_path_breakdown: $input, mode $mode, corner $corner, variant $variant"
set file [open $sinks_file]
set count 0
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] ne "sink"} continue
  lassign $line - clock_name kind pin_name
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "clock_path_breakdown: Error: no timing pin $pin_name"
    exit 1
  }
  lappend pins($clock_name,$kind) $pin
  incr count
}
close $file
if {$count == 0} {
  puts "clock_path_breakdown: Error: no sinks in $sinks_file"
  exit 1
}
foreach key [lsort [array names pins]] {
  lassign [split $key ,] clock_name kind
  set late {}
  set early {}
  foreach pin $pins($key) {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "clock_path_breakdown: %s %s %s %s %d pins late %.3f to %.3f early %.3f to %.3f" \
          $variant $corner_role $clock_name $kind [llength $late] \
          [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

# The first cells of each tree: late arrival and slew at the inputs that the
# clock port's net drives
set block [ord::get_db_block]
foreach port {clk_core clk_fab} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  set late {}
  set slews {}
  foreach iterm [[$bterm getNet] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend late [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  set late [lsort -real $late]
  set slews [lsort -real $slews]
  puts [format "clock_path_breakdown: %s %s %s port net %d loads late %.3f to %.3f slew %.3f to %.3f" \
          $variant $corner_role $port [llength $late] [lindex $late 0] [lindex $late end] \
          [lindex $slews 0] [lindex $slews end]]
}

