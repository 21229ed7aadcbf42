# MCOR clock trim, the last step of the post-route stage
#
# Where a level sets clock_trim_target, the post-route stage hands its
# routed database to this script, in a session of its own, once its own
# edits are routed. The tree's balance worked on the placement estimate, and
# its delay cells on the latest paths read 0.3 to 0.45 ns later on the
# extraction (compact-09). Here the clk_core delay cells whose latest sink
# the extraction puts after clock_trim_target are taken out, hold is
# repaired again for the registers that now launch earlier, and the changed
# nets are routed as a repair round routes them. A first trial did this in
# the post-route session itself, and the global route of the changed nets
# there stopped on GRT-0116. Slew and capacitance misses that this
# extraction shows, on nets that the post-route stage routed again, are
# repaired in the same round.

source flow/load.tcl
source flow/settings_backend.tcl
source flow/eco_round.tcl
source flow/clock_sinks.tcl
set_thread_count $threads

set trim_odb $::env(POST_TRIM_INPUT)
set post_dir [file dirname $trim_odb]
puts "clock_trim: $trim_odb, target $clock_trim_target ns, $threads threads"

# Via resistances of the kit in ohms per cut, and the slew margin of the
# post-route repair (its hold margin is a setting)
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set post_route_margin 10

# Load the database with the kit's parasitics, as the post-route stage does
set ::clock_tree_built 1
load_liberty
read_db $trim_odb
source $layer_rc_file
source $signal_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
source $clock_rc_file
extract_corners $trim_odb $post_dir/post_routed
read_sdc constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
report_state "post-route database"

set stage_script flow/clock_trim.tcl
set drop_list $post_dir/trim_drop_list.txt
start_drop_list
record_layout
report_clock_window clk_core "routed"

proc trim_clock_delays {} {
  global clock_trim_target trim_removed_nets
  set trim_removed_nets {}
  set block [ord::get_db_block]
  set arrivals [sink_arrivals clk_core]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_delay_* $name]} continue
    set sinks [lmap sink [tree_sinks [[$inst findITerm X] getNet]] {
      expr {[dict exists $arrivals $sink] ? $sink : [continue]}
    }]
    if {[llength $sinks] == 0} continue
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise]
                     - [get_property [get_pins $name/A] arrival_max_rise]}]
    set high [tcl::mathfunc::max {*}[lmap sink $sinks {dict get $arrivals $sink}]]
    lappend cells [list $name $sinks $delay $high]
  }
  set shifts [dict create]
  set nets [dict create]
  set trimmed 0
  foreach entry [lsort -real -decreasing -index 3 $cells] {
    lassign $entry name sinks delay
    set now [lmap sink $sinks {expr {[dict get $arrivals $sink]
      + ([dict exists $shifts $sink] ? [dict get $shifts $sink] : 0.0)}}]
    set high [tcl::mathfunc::max {*}$now]
    set low [tcl::mathfunc::min {*}$now]
    if {$high <= $clock_trim_target || $low - $delay < $earliest} continue
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    if {[$input_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$input_net getWire]
    }
    dict set nets [$input_net getName] 1
    puts [format "post_route: %s (%s, %.3f ns) taken out, its %d sinks at %.3f to %.3f ns" $name \
      [[$inst getMaster] getName] $delay [llength $sinks] $low $high]
    lappend trim_removed_nets [$output_net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    foreach sink $sinks {
      dict set shifts $sink [expr {([dict exists $shifts $sink] ? [dict get $shifts $sink] : 0.0) - $delay}]
    }
    incr trimmed
  }
  puts [format "post_route: %d clk_core delay cells taken out, sinks from %.3f ns on" $trimmed $earliest]
  return [lmap name [dict keys $nets] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
}

# Slew and capacitance misses on this extraction. The post-route stage
# repaired on its own extraction before it routed nets again, and a net that
# it routed again can come back over a limit: u_gray0.dout1[17] (a buf_6 to
# one register in the fine channel) came back at 1,383 um and 1.086 ns of
# slew at the slow corner in signoff-13. Such misses are repaired here.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "clock_trim: $electrical_misses slew and capacitance misses on the post-route extraction"

# The cells come out before the global router's incremental mode starts:
# destroyed while it ran, their nets crashed it in updateDirtyRoutes (a
# trial on compact-09's routed database). The changed nets are routed on
# guides of their own below.
set trim_nets [trim_clock_delays]
if {[llength $trim_nets] > 0 || $electrical_misses > 0} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
  global_route -start_incremental {*}[global_route_flags]

  # The changed nets keep the placement estimate, every other net its
  # extraction
  set touched [dict create]
  foreach name [concat $trim_nets $trim_removed_nets] {
    dict set touched [string map {\\ {}} $name] 1
  }
  estimate_parasitics -placement
  read_untouched_spef $post_dir/post_routed $touched
  report_state "after the trim, changed nets estimated"
  if {$electrical_misses > 0} {
    repair_design -slew_margin $post_route_margin -cap_margin $post_route_margin \
      -max_utilization $cts_max_utilization
    report_state "after slew and capacitance repair"
  }
  repair_timing -hold -hold_margin $post_route_hold_margin -setup_margin $cts_setup_margin \
    -max_utilization $cts_max_utilization
  report_state "after hold repair"
  report_time "repaired"
  place_changes
  route_changes $post_dir $trim_nets
  save_stage $trim_odb
  report_time "routed"
}
judge_post_route $trim_odb $post_dir
