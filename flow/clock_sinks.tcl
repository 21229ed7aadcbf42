# MCOR clock sink walks and the post-route judgement, shared by the
# post-route stage and its clock trim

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

# Clock pins below a net of a clock tree, as the clock tree check finds
# them: macro pins, and register clock pins other than a gate's
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BLOCK* [$master getType]]
          || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *clkp* [$master getName]])} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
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

# Arrival of each sink of a clock at the slow corner, by pin name
proc sink_arrivals {port} {
  set arrivals [dict create]
  foreach sink [clock_sinks $port] {
    lassign $sink iterm kind arrival
    dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival
  }
  return $arrivals
}

# Judge a post-route database on its own extraction: slew, capacitance and
# slack, the clk_core window and SRAM pin loads over the route target
proc judge_post_route {odb dir} {
  global sram_pin_route_load
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  extract_corners $odb $dir/post_after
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
}
