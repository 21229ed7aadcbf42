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
# - Slew and capacitance misses and hold are repaired on the extraction.
# Changed cells are legalized with every other cell locked, and only the
# nets whose pins changed, or whose wires were dropped, are routed again.

source flow/load.tcl
source flow/settings_backend.tcl
source flow/eco_round.tcl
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

# The placement estimate of each clock net's load at the slow corner, kept to
# find the clock nets that the router took far round
set clock_estimates [dict create]
if {$clock_route_detour_ratio > 0} {
  set scene [sta::find_scene slow]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    dict set clock_estimates [$net getName] [expr {[$sta_net capacitance $scene max] * 1e15}]
  }
}
extract_corners $post_input $post_dir/post_before
read_sdc constraints/func.sdc
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
report_state "routed database"
report_time "loaded"

# Arrival of a clock at every register and macro clock pin, walked from its
# port as the clock tree check walks it. Each sink is {iterm kind arrival}.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set is_macro [string match BLOCK* [$master getType]]
      set is_register [expr {!$is_macro && [[$iterm getMTerm] getSigType] eq "CLOCK"
                             && ![string match *clkp* [$master getName]]}]
      if {$is_macro || $is_register} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend sinks [list $iterm [expr {$is_macro ? "macro" : "register"}] \
          [get_property $pin arrival_max_rise]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Print the registers' window of a clock and each macro pin against it, and
# return the window
proc report_clock_window {port label} {
  set low 1e9
  set high -1e9
  set macros {}
  foreach sink [clock_sinks $port] {
    lassign $sink iterm kind arrival
    if {$kind eq "register"} {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    } else {
      lappend macros $sink
    }
  }
  puts [format "post_route: %s: %s registers from %.3f to %.3f ns" $label $port $low $high]
  foreach sink $macros {
    lassign $sink iterm kind arrival
    puts [format "post_route: %s: %s/%s at %.3f ns" $label [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $arrival]
  }
  return [list $low $high $macros]
}

remove_fill
set stage_script flow/post_route.tcl
set drop_list $post_dir/post_drop_list.txt
start_drop_list
record_layout
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
global_route -start_incremental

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

# Drop the wires of the SRAM pin nets over the load target, so that the
# router connects them afresh on guides of their own
set scene [sta::find_scene slow]
set dropped 0
set fresh_nets {}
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
  dict for {name estimate} $clock_estimates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set extracted [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
    if {$extracted <= $clock_route_detour_ratio * $estimate || $extracted <= $estimate + 50.0} continue
    odb::dbWire_destroy [$net getWire]
    lappend fresh_nets [$net getName]
    dict set touched [string map {\\ {}} [$net getName]] 1
    puts [format "post_route: clock net %s, %.1f fF extracted against %.1f fF estimated, routed again" \
      [$net getName] $extracted $estimate]
    incr detours
  }
  puts "post_route: $detours clock nets routed again"
}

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
set post_route_hold_margin 0.0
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

# Judge the result on its own extraction
extract_corners $post_output $post_dir/post_after
report_state "after routing"
report_clock_window clk_core "after"
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|csb[01]|web0|wmask0|din0|dout[01])} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/$pin_name]
    set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
    if {$load > $sram_pin_route_load} {
      puts [format "post_route: %s/%s still at %.1f fF" [$inst getName] $pin_name $load]
    }
  }
}
report_time "done"
