# MCOR post-route stage
#
# Works on the routed database with the kit's extraction, where the earlier
# stages only had estimates:
# - SRAM clock pins that the extraction puts ahead of every register get a
#   clock buffer at the pin, which brings them into the registers' window.
#   At the tree stage the clock estimate of the SRAM pins was off from the
#   extraction by -0.41 to +0.47 ns (signoff-07), too far to balance there.
# - SRAM pin nets that the extraction reads over the pin load target lose
#   their wires and guides and are routed again. In signoff-07 the detailed
#   router took u_template0.u_macro/dout1[14] on a 180 um loop to its buffer
#   14 um away (49.3 fF).
# - Where a level sets them: the early part of each clock of
#   clock_port_clocks gets a delay cell, which brings its registers within
#   clock_port_window of the clock's mean arrival; clock and signal nets far
#   over their placement estimate are routed again on guides of their own;
#   and once the changes are routed, flow/clock_trim.tcl takes out, in a
#   session of its own, the clk_core delay cells whose sinks the extraction
#   puts after clock_trim_target.
# - Slew and capacitance misses and hold are repaired on the extraction.
# Changed cells are legalized with every other cell locked, and only the
# nets whose pins changed, or whose wires were dropped, are routed again.

source flow/load.tcl
source flow/settings_backend.tcl
source flow/eco_round.tcl
source flow/clock_sinks.tcl
set_thread_count $threads

set post_input $build_dir/route/route.odb
if {[info exists ::env(POST_INPUT)]} {
  set post_input $::env(POST_INPUT)
}
set post_output $build_dir/route/post.odb
if {[info exists ::env(POST_OUTPUT)]} {
  set post_output $::env(POST_OUTPUT)
}
set post_dir [file dirname $post_output]
file mkdir $post_dir
puts "post_route: input $post_input, output $post_output, $threads threads"

# Via resistances of the kit in ohms per cut
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Load the routed database with the kit's parasitics, as a repair round does
set ::clock_tree_built 1
load_liberty
read_db $post_input
source $layer_rc_file
source $signal_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
source $clock_rc_file
estimate_parasitics -placement

# The placement estimate of each clock and signal net's load at the slow
# corner, kept to find the nets that the router took far round
set clock_estimates [dict create]
set signal_estimates [dict create]
if {$clock_route_detour_ratio > 0 || $signal_route_detour_ratio > 0} {
  set scene [sta::find_scene slow]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} continue
    set type [$net getSigType]
    if {$type eq "CLOCK" && $clock_route_detour_ratio > 0} {
      set estimates clock_estimates
    } elseif {$type eq "SIGNAL" && $signal_route_detour_ratio > 0} {
      set estimates signal_estimates
    } else {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    dict set $estimates [$net getName] [expr {[$sta_net capacitance $scene max] * 1e15}]
  }
}
extract_corners $post_input $post_dir/post_before
read_sdc constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
report_state "routed database"
report_time "loaded"

remove_fill
set stage_script flow/post_route.tcl
set drop_list $post_dir/post_drop_list.txt
start_drop_list
record_layout
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
global_route -start_incremental {*}[global_route_flags]

# Balance the SRAM clock pins of clk_core at the slow corner. A pin ahead of
# every register gets a buffer at the pin, which adds a stage (about 0.24 ns
# at the slow corner for the tree's far-pin buffers in signoff-07). Pins
# after the last register are only reported: they are late by the wire to
# their end buffer, which a buffer cannot shorten.
lassign [report_clock_window clk_core "before"] register_low register_high macro_sinks
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set balanced 0
set touched [dict create]
foreach sink $macro_sinks {
  lassign $sink iterm kind arrival
  if {$arrival >= $register_low} continue
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master clock_balance_$balanced]
  set pin_net [odb::dbNet_create $block clock_balance_net_$balanced]
  $pin_net setSigType CLOCK
  dict set touched [string map {\\ {}} [$net getName]] 1
  dict set touched clock_balance_net_$balanced 1
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "post_route: clock_balance_%d at %s/%s, %.3f ns before the first register" $balanced \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$register_low - $arrival}]]
  incr balanced
}
global_connect
puts "post_route: $balanced SRAM clock pins buffered"
set fresh_nets {}

# Clock nets that the extraction reads far over their placement estimate,
# which are routed again on guides of their own below
set clock_detours [dict create]
if {$clock_route_detour_ratio > 0} {
  set scene [sta::find_scene slow]
  dict for {name estimate} $clock_estimates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set extracted [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
    if {$extracted <= $clock_route_detour_ratio * $estimate || $extracted <= $estimate + 50.0} continue
    dict set clock_detours $name [list $extracted $estimate]
  }
}

# Delay the early part of each clock of clock_port_clocks: the highest
# tree cell whose sinks all arrive more than clock_port_window before the
# clock's mean sink arrival gets the shortest delay cell of
# clock_delay_masters that brings its earliest sink into the window, with
# 0.05 ns to spare, and keeps its latest sink within the window after it.
# Each clock of clock_skew_clocks gets the same with the window counted back
# from its latest sink: the highest tree cell whose sinks all arrive more
# than clock_skew_window before the latest sink gets the delay cell that
# brings its earliest sink within that window, with 0.05 ns to spare, and
# keeps its latest sink clock_delay_guard before the clock's latest.
set port_delays 0
set delay_windows {}
foreach port $clock_port_clocks {
  lappend delay_windows [list $port port]
}
foreach port $clock_skew_clocks {
  lappend delay_windows [list $port skew]
}
foreach window $delay_windows {
  lassign $window port kind
  set arrivals [sink_arrivals $port]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set latest [tcl::mathfunc::max {*}$values]
  if {$kind eq "port"} {
    set bound [expr {$mean - $clock_port_window}]
    set upper [expr {$mean + $clock_port_window}]
  } else {
    set bound [expr {$latest - $clock_skew_window}]
    set upper [expr {$latest - $clock_delay_guard}]
  }
  puts [format "post_route: %s sinks from %.3f to %.3f ns, mean %.3f ns, %s window from %.3f ns" $port \
    [tcl::mathfunc::min {*}$values] $latest $mean $kind $bound]
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[string match BLOCK* [$master getType]]
          || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *clkp* [$master getName]])} continue
      set output ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {$output eq ""} continue
      set sinks [lmap sink [tree_sinks [$output getNet]] {expr {[dict exists $arrivals $sink] ? $sink : [continue]}}]
      if {[llength $sinks] == 0} continue
      set now [lmap sink $sinks {dict get $arrivals $sink}]
      set high [tcl::mathfunc::max {*}$now]
      set low [tcl::mathfunc::min {*}$now]
      if {$high >= $bound} {
        lappend pending [$output getNet]
        continue
      }
      set need [expr {$bound - $low + 0.05}]
      set choice ""
      foreach {master delay} $clock_delay_masters {
        if {$delay >= $need && $high + $delay <= $upper} {
          set choice $master
          break
        }
      }
      if {$choice eq ""} {
        puts [format "post_route: %s sinks from %.3f to %.3f ns: no delay cell fits" [$driver getName] $low $high]
        continue
      }
      set upper_net [$iterm getNet]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $choice] clock_port_delay_$port_delays]
      set cell_net [odb::dbNet_create $block clock_port_delay_net_$port_delays]
      $cell_net setSigType CLOCK
      $iterm disconnect
      [$cell findITerm A] connect $upper_net
      [$cell findITerm X] connect $cell_net
      $iterm connect $cell_net
      $cell setLocation {*}[$driver getLocation]
      $cell setPlacementStatus PLACED
      dict set touched [string map {\\ {}} [$upper_net getName]] 1
      dict set touched clock_port_delay_net_$port_delays 1
      puts [format "post_route: %s in front of %s, whose %d sinks arrive from %.3f to %.3f ns" $choice \
        [$driver getName] [llength $sinks] $low $high]
      incr port_delays
    }
  }
}
global_connect
puts "post_route: $port_delays clock delay cells for the port and skew windows"

# Drop the wires of the SRAM pin nets over the load target, so that the
# router connects them afresh on guides of their own
set scene [sta::find_scene slow]
set dropped 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|csb[01]|web0|wmask0|din0|dout[01])} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$pin_name]
    set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
    if {$load <= $sram_pin_route_load} continue
    odb::dbWire_destroy [$net getWire]
    lappend fresh_nets [$net getName]
    dict set touched [string map {\\ {}} [$net getName]] 1
    puts [format "post_route: %s/%s on %s, %.1f fF, routed again" [$inst getName] $pin_name \
      [$net getName] $load]
    incr dropped

    # A dout pin's load is its wire and its buffer's input. Repair sized
    # some of these buffers up after placement (buf_6, 4.63 fF against the
    # pin buffer's 2.41 fF), and u_template0.u_macro/dout1[29] came back
    # from routing again at 22.004 fF, over its 22 fF target (signoff-10).
    # Such a buffer goes back to the pin buffer's size.
    if {![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load_inst [$other getInst]
      set load_master [[$load_inst getMaster] getName]
      if {![regexp {^sky130_fd_sc_hd__buf_(6|8|12|16)$} $load_master]} continue
      if {![$load_inst swapMaster [[ord::get_db] findMaster $sram_pin_buffer]]} {
        error "post_route: [$load_inst getName] could not take $sram_pin_buffer"
      }
      puts [format "post_route: %s from %s to %s at %s/%s" [$load_inst getName] $load_master \
        $sram_pin_buffer [$inst getName] $pin_name]
    }
  }
}
puts "post_route: $dropped SRAM pin nets over $sram_pin_route_load fF routed again"

# Drop the wires of the clock nets that the extraction reads far over their
# placement estimate, so that the router connects them afresh on guides of
# their own
if {$clock_route_detour_ratio > 0} {
  set detours 0
  dict for {name figures} $clock_detours {
    lassign $figures extracted estimate
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend fresh_nets [$net getName]
    dict set touched [string map {\\ {}} [$net getName]] 1
    puts [format "post_route: clock net %s, %.1f fF extracted against %.1f fF estimated, routed again" \
      [$net getName] $extracted $estimate]
    incr detours
  }
  puts "post_route: $detours clock nets routed again"
}

# The same for signal nets, where signal_route_detour_ratio is set
if {$signal_route_detour_ratio > 0} {
  set detours 0
  dict for {name estimate} $signal_estimates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set extracted [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
    if {$extracted <= $signal_route_detour_ratio * $estimate || $extracted <= $estimate + 50.0} continue
    odb::dbWire_destroy [$net getWire]
    lappend fresh_nets [$net getName]
    dict set touched [string map {\\ {}} [$net getName]] 1
    puts [format "post_route: signal net %s, %.1f fF extracted against %.1f fF estimated, routed again" \
      [$net getName] $extracted $estimate]
    incr detours
  }
  puts "post_route: $detours signal nets routed again"
}

# Split the signal nets of a strong buffer whose loads the extraction puts
# over post_split_slew, where a level sets it: a copy of the driver beside
# it, on the same input, takes the half of the loads on one side of the
# longer axis of their spread, and both nets are routed on guides of their
# own. The resizer left such nets as they were: in compact-09 scan enable
# net18914 (buf_16, 17 loads over 460 x 71 um, 1.7 mm routed) read 1.12 ns
# at its SCE pins. Clock nets are left to the tree stage: split here, the
# root nets moved their sinks by up to 0.45 ns (trial on compact-09's
# routed database).
set slew_splits 0
if {$post_split_slew > 0} {
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^sky130_fd_sc_hd__buf_(8|12|16)$} [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $post_split_slew} {
      lappend slow_nets [list [$net getName] $worst]
    }
  }
  foreach entry $slow_nets {
    lassign $entry name worst
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set group [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set copy [odb::dbInst_create $block [$driver getMaster] post_split_$slew_splits]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set upper_net [$iterm getNet]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $upper_net
        dict set touched [string map {\\ {}} [$upper_net getName]] 1
      }
    }
    set copy_net [odb::dbNet_create $block post_split_net_$slew_splits]
    $copy_net setSigType [$net getSigType]
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    odb::dbWire_destroy [$net getWire]
    lappend fresh_nets [$net getName] post_split_net_$slew_splits
    dict set touched [string map {\\ {}} [$net getName]] 1
    dict set touched post_split_net_$slew_splits 1
    puts [format "post_route: %s (%s, %d loads) at %.3f ns of slew split, %d loads to post_split_%d" $name \
      [[$driver getMaster] getName] [llength $loads] $worst [llength $group] $slew_splits]
    incr slew_splits
  }
  global_connect
  puts "post_route: $slew_splits nets split for slew"
}

# Each net to route on its own once, and only nets that are still there
set names [dict create]
foreach name $fresh_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set names $name 1
  }
}
set fresh_nets [dict keys $names]

# Estimate the wires again, because the edits went past the resizer, which
# otherwise stops on EST-0104, and read the extraction back for every net
# but those edited
estimate_parasitics -placement
read_untouched_spef $post_dir/post_before $touched
report_state "after the edits, edited nets estimated"

# Repair slew, capacitance and hold on the extraction. Setup is left to the
# earlier stages, which keep the kit update's margin. The extraction here is
# the one that sign-off reads, so the margins only cover the nets routed
# again. With the placement margins (25% and 0.05 ns) the repair resized 103
# cells and added 33 hold buffers on a database without a miss, and routing
# their 473 nets took 37.5 minutes (post-01).
set post_route_margin 10
repair_design -slew_margin $post_route_margin -cap_margin $post_route_margin \
  -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $post_route_hold_margin -setup_margin $cts_setup_margin \
  -max_utilization $cts_max_utilization
report_state "after repair, new wires estimated"
report_time "repaired"

# Legalize and route the changes
place_changes
report_time "placed"
route_changes $post_dir $fresh_nets
save_stage $post_output
report_time "routed"

# Take out late delay cells of the clock tree in a session of its own, which
# judges the result, or judge it here
if {$clock_trim_target > 0} {
  unset -nocomplain ::env(ECO_ATTEMPT)
  set ::env(POST_TRIM_INPUT) $post_output
  exec openroad -no_init -exit flow/clock_trim.tcl >@ stdout 2>@ stderr
} else {
  judge_post_route $post_output $post_dir
}
