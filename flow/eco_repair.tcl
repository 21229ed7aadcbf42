# MCOR repair steps of the ECO rounds

# Strong buffer for nets that the resizer leaves over their limits
set slow_driver_buffer sky130_fd_sc_hd__buf_8

# Put a buffer after the driver of every net that still misses its slew or
# capacitance limit after repair_design. The resizer buffers on Steiner
# trees, which do not see a route that the detailed router took far around
# its pins, and it left such a net (100 fF over a 175 um span, 1.09 ns of
# slew) through four rounds of the signoff-09 trial.
proc buffer_slow_drivers {report} {
  global slow_driver_buffer
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name]} continue
    if {[string first / $name] < 0} {
      puts "eco: port $name over its limit left to the constraints"
      continue
    }
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm eq "NULL"} {
      error "eco: $report names $name, which is no pin"
    }
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL"} continue
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $slow_driver_buffer -net $name \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    puts "eco: buffer after [[$driver getInst] getName]/[[$driver getMTerm] getName] on $name"
  }
  puts "eco: [dict size $nets] nets over their slew or capacitance limit buffered at their driver"
}
