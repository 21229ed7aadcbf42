# MCOR placement report

source flow/load.tcl
set odb $build_dir/place/final.odb
if {[info exists ::env(REPORT_ODB)]} {
  set odb $::env(REPORT_ODB)
}
set out $build_dir/place
set report $out/report.txt

load_stage $odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set handle [open $report w]
puts $handle "MCOR placement report for $odb"
close $handle

# Append a title and a line of figures to the report
proc note {text} {
  global report
  set handle [open $report a]
  puts $handle $text
  close $handle
  puts "report: $text"
}

# Registers' data pins whose instance names match a pattern, asynchronous
# clears and presets aside
proc data_pins {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match $pattern $name] && ![regexp {/(RESET_B|SET_B)$} $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst slack and total negative slack over a list of endpoints
proc endpoint_slack {pins} {
  set worst ""
  set total 0.0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Path groups by unit and interface
set block [ord::get_db_block]
set macro_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      lappend macro_outputs $pin
    }
  }
}
set endpoints [dict create \
  lanes [data_pins {u_coarse.*}] \
  peak [data_pins {u_peak.*}] \
  fine [data_pins {u_fine.*}] \
  select [data_pins {u_select.*}]]
set groups [list \
  lanes [list -to [dict get $endpoints lanes]] \
  peak [list -to [dict get $endpoints peak]] \
  fine [list -to [dict get $endpoints fine]] \
  select [list -to [dict get $endpoints select]] \
  sram_capture [list -from $macro_outputs] \
  port_inputs [list -from [all_inputs]] \
  port_outputs [list -to [all_outputs]]]

note "\nSetup at the slow corner, by group (ns)"
foreach {group selection} $groups {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -corner slow {*}$selection -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  set slack [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  set line [format "%-14s WNS %8s" $group $slack]
  if {[dict exists $endpoints $group]} {
    lassign [endpoint_slack [dict get $endpoints $group]] worst total
    append line [format "  TNS %9.2f  endpoints %d" $total [llength [dict get $endpoints $group]]]
  }
  note $line
}
foreach clock {clk_core clk_fab} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  note [format "%-14s WNS %8.3f" $clock [tcl::mathfunc::min {*}$slacks]]
}
note [format "design         WNS %8.3f  TNS %9.2f" [worst_slack -max] [total_negative_slack -max]]
note [format "hold, fast     WNS %8.3f  TNS %9.2f" [worst_slack -min] [total_negative_slack -min]]

# Worst paths in full
foreach {group selection} $groups {
  set handle [open $report a]
  puts $handle "\nWorst path: $group"
  close $handle
  report_checks -path_delay max -corner slow {*}$selection -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}
set handle [open $report a]
puts $handle "\nWorst hold path at the fast corner"
close $handle
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Cells and area by unit
set units [dict create]
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq $tap_master} {
    incr taps
    continue
  }
  set name [$inst getName]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(flow)"}]
  dict incr units $unit
}
note "\nPlaced cells by unit, taps aside ($taps taps)"
foreach unit [lsort [dict keys $units]] {
  note [format "%-18s %7d" $unit [dict get $units $unit]]
}
report_design_area >> $report
note [format "utilization %.1f%%" [expr {100.0 * [rsz::utilization]}]]

# Congestion estimate from a global route on met1 to met4
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
note "congestion: markers in $out/congestion.rpt, overflow table below"

# Layout picture
set boxes [open $out/layout.boxes w]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
proc microns {rect} {
  global dbu
  return [format "%.2f %.2f %.2f %.2f" [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}
puts $boxes "die - [microns $die]"
puts $boxes "core - [microns $core]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $boxes "macro $name [microns [$inst getBBox]]"
  } elseif {[string first . $name] > 0} {
    puts $boxes "cell [lindex [split $name .] 0] [microns [$inst getBBox]]"
  } else {
    puts $boxes "other $name [microns [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    puts $boxes "pin [$bterm getName] [microns [$bpin getBBox]]"
  }
}
close $boxes
set python python3
if {[info exists ::env(PYTHON)]} {
  set python $::env(PYTHON)
}
puts [exec $python flow/layout_image.py $out/layout.boxes $out/layout.png 800]
note "picture: $out/layout.png"
