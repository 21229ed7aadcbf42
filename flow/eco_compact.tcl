# MCOR metal-only ECO of the compact derivative

source flow/load.tcl
source flow/settings_backend.tcl
source flow/eco_round.tcl
set_thread_count $threads

set eco_base $::env(ECO_BASE)
set eco_dir $::env(ECO_DIR)
set eco_step $::env(ECO_STEP)
file mkdir $eco_dir/route $eco_dir/scan_stitch
source $eco_dir/patch/edits.tcl
puts "eco_compact: $eco_step step, base $eco_base/route/final.odb, output in $eco_dir, $threads threads"

# Find a net or instance by its netlist name, which the database may hold
# with its brackets escaped
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco_compact: no [string tolower $kind] $name in the base"
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Load the base with its extraction
set ::clock_tree_built 1
load_liberty
if {$eco_step eq "hold"} {
  read_db $eco_dir/route/final.odb
} else {
  read_db $eco_base/route/final.odb
}
read_sdc constraints/func.sdc
source $layer_rc_file
source $signal_rc_file
source $clock_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

if {$eco_step eq "bind"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_base/route/final_$corner.spef
  }

  # List the free spare cells by cluster. A spare is free while none of its
  # outputs has a net.
  set spares [dict create]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare([0-9]+)_} [$inst getName] -> cluster]} continue
    dict lappend clusters $cluster $inst
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
  puts "eco_compact: [dict size $clusters] spare clusters, [llength [concat {*}[dict values $spares]]] free spare cells"

  # Centre of the base pins that the patch reads or feeds
  set points {}
  foreach cell $eco_patch_cells {
    foreach {pin name} [lindex $cell 2] {
      if {[string match eco_* $name]} continue
      set driver [[find_object Net $name] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [centre [$driver getInst]]
      }
    }
  }
  foreach point $eco_patch_points {
    foreach load [lindex $point 2] {
      lappend points [centre [find_object Inst [file dirname $load]]]
    }
  }
  set patch_x 0
  set patch_y 0
  foreach point $points {
    set patch_x [expr {$patch_x + [lindex $point 0] / double([llength $points])}]
    set patch_y [expr {$patch_y + [lindex $point 1] / double([llength $points])}]
  }
  set patch_centre [list [expr {int($patch_x)}] [expr {int($patch_y)}]]
  puts [format "eco_compact: patch centre (%.1f, %.1f) um from %d base pins" \
    [expr {$patch_x / [$block getDbUnitsPerMicron]}] [expr {$patch_y / [$block getDbUnitsPerMicron]}] [llength $points]]

  # Bind each patch cell to the nearest free spare of its master
  proc take_spare {master} {
    global spares patch_centre
    if {![dict exists $spares $master] || [llength [dict get $spares $master]] == 0} {
      error "eco_compact: no free spare $master left"
    }
    set best ""
    foreach inst [dict get $spares $master] {
      set reach [distance [centre $inst] $patch_centre]
      if {$best eq "" || $reach < $best_reach} {
        set best $inst
        set best_reach $reach
      }
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    return [list $best $best_reach]
  }
  set binding {}
  foreach cell $eco_patch_cells {
    lassign $cell name master
    lassign [take_spare $master] inst reach
    lappend binding [list $name [$inst getName]]
    puts [format "eco_compact: %s (%s) on %s, %.1f um from the patch centre" $name $master [$inst getName] $reach]
  }

  set flops {}
  foreach register $eco_patch_registers {
    lassign [take_spare sky130_fd_sc_hd__sdfrtp_1] inst reach
    lappend flops [list [lindex $register 0] [$inst getName]]
    puts [format "eco_compact: register %s on %s, %.1f um from the patch centre" [lindex $register 0] [$inst getName] $reach]
  }

  # Take each new register's reset from the nearest register that shares
  # its reset in the resynthesized netlist
  set register_insts [dict create]
  foreach inst [$block getInsts] {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} register
    dict set register_insts $register $inst
  }
  set resets {}
  foreach register $eco_patch_registers flop $flops {
    set spare [$block findInst [lindex $flop 1]]
    set best ""
    foreach peer [lindex $register 3] {
      if {![dict exists $register_insts $peer]} continue
      set inst [dict get $register_insts $peer]
      set reach [distance [centre $inst] [centre $spare]]
      if {$best eq "" || $reach < $best_reach} {
        set best $inst
        set best_reach $reach
      }
    }
    if {$best eq ""} {
      error "eco_compact: no register of the base shares the reset of [lindex $register 0]"
    }
    set reset_net [[$best findITerm RESET_B] getNet]
    lappend resets [$reset_net getName]
    puts [format "eco_compact: reset of %s from %s (net %s, %.1f um)" [lindex $register 0] [$best getName] [$reset_net getName] $best_reach]
  }

  # Join the four shortest clk_core chains, one flop each, at the link
  # that the flop lengthens least. Chain 0 is on clk_fab.
  set file [open $eco_base/scan_stitch/chains.txt]
  set core_chains {}
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [llength $line] != 5} continue
    lassign $line chain clock length
    if {$clock eq "clk_core"} {
      lappend core_chains [list $chain $length]
    }
  }
  close $file
  set core_chains [lrange [lsort -integer -index 1 $core_chains] 0 [expr {[llength $flops] - 1}]]
  proc permutations {items} {
    if {[llength $items] <= 1} {
      return [list $items]
    }
    set result {}
    foreach item $items {
      foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
        lappend result [concat [list $item] $rest]
      }
    }
    return $result
  }
  set file [open $eco_base/scan_stitch/order.txt]
  set orders [dict create]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [llength $line] != 3} continue
    dict lappend orders [lindex $line 0] [lindex $line 2]
  }
  close $file
  set choices {}
  foreach flop $flops {
    set spare_centre [centre [$block findInst [lindex $flop 1]]]
    foreach entry $core_chains {
      set chain [lindex $entry 0]
      set order [dict get $orders $chain]
      set best ""
      for {set position 1} {$position < [llength $order]} {incr position} {
        set before [centre [find_object Inst [lindex $order [expr {$position - 1}]]]]
        set after [centre [find_object Inst [lindex $order $position]]]
        set detour [expr {[distance $before $spare_centre] + [distance $spare_centre $after] - [distance $before $after]}]
        if {$best eq "" || $detour < [lindex $best 1]} {
          set best [list $position $detour]
        }
      }
      lappend choices [list [lindex $flop 0] $chain {*}$best]
    }
  }
  # Assign flops to chains for the least detour in all
  set best_total ""
  foreach assignment [permutations [lsearch -all -inline -index 0 -not $core_chains {}]] {
    set total 0
    set picked {}
    foreach flop $flops entry $assignment {
      set choice [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $choices [lindex $flop 0]] [lindex $entry 0]]
      set total [expr {$total + [lindex $choice 3]}]
      lappend picked $choice
    }
    if {$best_total eq "" || $total < $best_total} {
      set best_total $total
      set best_picked $picked
    }
  }
  set links {}
  foreach choice $best_picked {
    lassign $choice register chain position detour
    set order [dict get $orders $chain]
    lappend links [list $register $chain $position [lindex $order [expr {$position - 1}]] [lindex $order $position]]
    puts [format "eco_compact: %s joins chain %d at position %d, %.1f um of detour" $register $chain $position $detour]
  }
}

if {$eco_step eq "bind"} {
  # Walk clk_core from its port. Leaf nets are those that reach register
  # clock pins, and a net behind a clock gate is gated.
  set sinks_late {}
  set leaves {}
  set pending [list [list [[$block findBTerm clk_core] getNet] 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BLOCK* [$master getType]] || ([[$iterm getMTerm] getSigType] eq "CLOCK"
          && ![string match *clkp* [$master getName]])} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend sinks_late [get_property $pin arrival_max_rise]
        if {![string match BLOCK* [$master getType]]} {
          lappend registers $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$gated || [string match *clkp* [$master getName]]}]]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $registers] > 0 && !$gated && $driver ne "NULL"
        && [string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net [$driver getInst] $registers]
    }
  }
  set window_late [tcl::mathfunc::max {*}$sinks_late]
  set window_early [tcl::mathfunc::min {*}$sinks_late]
  puts [format "eco_compact: clk_core reaches %d sinks from %.3f to %.3f ns at the slow corner, %d free-running leaf nets" \
    [llength $sinks_late] $window_early $window_late [llength $leaves]]

  # Judge the leaves near the new flops: their sinks' latest arrival and
  # slew at the slow corner and the worst hold slack at their data pins at
  # the fast corner
  set flop_x 0
  set flop_y 0
  foreach flop $flops {
    lassign [centre [$block findInst [lindex $flop 1]]] x y
    set flop_x [expr {$flop_x + $x / [llength $flops]}]
    set flop_y [expr {$flop_y + $y / [llength $flops]}]
  }
  set leaf_reach 150
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net driver registers
    set reach ""
    foreach inst $registers {
      set sink_reach [distance [centre $inst] [list $flop_x $flop_y]]
      if {$reach eq "" || $sink_reach < $reach} {
        set reach $sink_reach
      }
    }
    if {$reach > $leaf_reach} continue
    set late 0
    set slew 0
    set hold 1e9
    foreach inst $registers {
      set pin [get_pins [$inst getName]/CLK]
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      foreach data {D SCD} {
        set data_pin [get_pins -quiet [$inst getName]/$data]
        if {$data_pin eq ""} continue
        set slack [get_property $data_pin slack_min]
        if {$slack ne "" && $slack < $hold} {
          set hold $slack
        }
      }
    }
    lappend candidates [list [$net getName] [[$driver getMaster] getName] [llength $registers] $reach $late $slew $hold]
  }
  if {[llength $candidates] == 0} {
    error "eco_compact: no free-running clk_core leaf within $leaf_reach um of the new flops"
  }

  # Take the nearest leaf whose sinks leave 0.1 ns to the latest sink, 0.1
  # ns of hold slack and slew under 0.2 ns at slow, which is about 0.13 ns
  # at typical, because the new load delays and slows every sink of the leaf
  set report [open $eco_dir/route/clock_leaves.txt w]
  puts $report "# leaf driver sinks nearest_sink_um late_slow_ns slew_slow_ns hold_fast_ns"
  set chosen ""
  foreach candidate [lsort -real -index 3 $candidates] {
    lassign $candidate name master count reach late slew hold
    puts $report [format "%s %s %d %.1f %.3f %.3f %.3f" $name $master $count $reach $late $slew $hold]
    if {$chosen eq "" && $window_late - $late >= 0.1 && $hold >= 0.1 && $slew <= 0.2} {
      set chosen $candidate
    }
  }
  close $report
  if {$chosen eq ""} {
    error "eco_compact: no leaf near the new flops leaves room, see $eco_dir/route/clock_leaves.txt"
  }
  lassign $chosen leaf_name leaf_master count reach late slew hold
  puts [format "eco_compact: clock from leaf %s (%s, %d sinks, nearest %.1f um away): latest sink %.3f ns, slew %.3f ns at slow, hold slack %.3f ns at fast" \
    $leaf_name $leaf_master $count $reach $late $slew $hold]

  # Write the binding, and a trial database with only the new clock pins on
  # the leaf for the estimated clock tree
  set file [open $eco_dir/route/binding.tcl w]
  puts $file "set eco_binding [list $binding]"
  puts $file "set eco_flops [list $flops]"
  puts $file "set eco_resets [list $resets]"
  puts $file "set eco_links [list $links]"
  puts $file "set eco_clock_leaf [list $leaf_name]"
  close $file
  set leaf [$block findNet $leaf_name]
  foreach flop $flops {
    set clock_pin [[$block findInst [lindex $flop 1]] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  write_db $eco_dir/route/clock_trial.odb
  puts "eco_compact: binding in $eco_dir/route/binding.tcl, trial database $eco_dir/route/clock_trial.odb"
  exit 0
}

# Hold step: worst hold slack at the fast corner on the ECO's extraction,
# at the data pins of the chosen leaf's sinks, the new flops among them
source $eco_dir/route/binding.tcl
if {$eco_step eq "hold"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/route/final_$corner.spef
  }
  set hold 1e9
  set pins 0
  foreach iterm [[$block findNet $eco_clock_leaf] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach data {D SCD} {
      set pin [get_pins -quiet [$inst getName]/$data]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      incr pins
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
  }
  puts [format "eco_compact: worst hold slack %.3f ns at %d data pins of the leaf %s" $hold $pins $eco_clock_leaf]
  set file [open $eco_dir/route/hold.txt w]
  puts $file [format %.4f $hold]
  close $file
  exit 0
}

# Edit step
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
set stage_script flow/eco_compact.tcl
set drop_list $eco_dir/route/eco_drop_list.txt
start_drop_list
record_layout

# Connect a pin to a net by name, creating an ECO net on first use
proc attach {inst pin name} {
  set block [ord::get_db_block]
  if {[string match eco_* $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net [find_object Net $name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_compact: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

# Open the global routes for the edits
global_route -start_incremental {*}[global_route_flags]

# Wire the patch gates on their spares. A spare gate is dont_touch, which
# the database enforces on its connections, so it is lifted for the edit.
set used {}
foreach cell $eco_patch_cells {
  lassign $cell name master pins
  set inst [$block findInst [lindex [lsearch -inline -exact -index 0 $eco_binding $name] 1]]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  $inst setDoNotTouch 1
  lappend used $inst
}

# Wire the new registers: state, next state, reset and clock
foreach register $eco_patch_registers flop $eco_flops reset $eco_resets {
  lassign $register name state next_state
  set inst [$block findInst [lindex $flop 1]]
  attach $inst Q $state
  attach $inst D $next_state
  attach $inst RESET_B $reset
  attach $inst CLK $eco_clock_leaf
  lappend used $inst
}

# Splice each new register into its scan chain after the link's first flop
foreach link $eco_links {
  lassign $link name chain position before after
  set inst [$block findInst [lindex [lsearch -inline -exact -index 0 $eco_flops $name] 1]]
  set next [find_object Inst $after]
  set shift_net [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $shift_net
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# Move the loads of each rectified net onto its new value
foreach point $eco_patch_points {
  lassign $point old new loads
  foreach load $loads {
    attach [find_object Inst [file dirname $load]] [file tail $load] $new
  }
}

# Drop the wires of every net whose pins changed, so that the router joins
# them afresh, and route
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco_compact: [llength $used] spare cells used, [llength $rerouted] nets to route"
global_route -end_incremental {*}[global_route_flags] -congestion_report_file $eco_dir/route/congestion_eco.rpt
report_time "global route done"
detailed_route_checked $eco_dir/route/eco_drc.rpt
report_time "detailed route done"
save_stage $eco_dir/route/eco_routed.odb

# Mend antennas with a free spare diode of the nearest cluster on the net,
# which is a metal change, and route the net again
set antenna_nets [check_antennas -report_file $eco_dir/route/eco_antenna.rpt]
puts "eco_compact: $antenna_nets antenna nets after routing"
if {$antenna_nets > 0} {
  global_route -start_incremental {*}[global_route_flags]
  foreach {pin violation} [antenna_pins $eco_dir/route/eco_antenna.rpt] {
    lassign $violation name excess
    set gate [[$block findITerm $pin] getInst]
    set best ""
    foreach inst [$block getInsts] {
      if {![regexp {^spare[0-9]+_} [$inst getName]] || [[$inst getMaster] getName] ne $diode_master} continue
      set net [[$inst findITerm DIODE] getNet]
      if {$net ne "NULL" && ![string match spare*_* [$net getName]]} continue
      set reach [distance [centre $inst] [centre $gate]]
      if {$best eq "" || $reach < $best_reach} {
        set best $inst
        set best_reach $reach
      }
    }
    if {$best eq ""} {
      error "eco_compact: no free spare diode for $name"
    }
    $best setDoNotTouch 0
    attach $best DIODE [[[$block findITerm $pin] getNet] getName]
    $best setDoNotTouch 1
    puts [format "eco_compact: %s over the antenna rule at %s (%.2f times), spare diode %s joined, %.1f um away" \
      $name $pin $excess [$best getName] $best_reach]
    lappend used $best
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {$name in $rerouted} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental {*}[global_route_flags]
  detailed_route_checked $eco_dir/route/eco_drc.rpt
  set antenna_nets [check_antennas -report_file $eco_dir/route/eco_antenna.rpt]
}
set violations [count_violations $eco_dir/route/eco_drc.rpt]
puts "eco_compact: $antenna_nets antenna nets, $violations detailed route violations"

# Every instance keeps its master, place and orientation, and none is
# added or removed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "eco_compact: instance $name changed: $now"
    incr changed
  }
}
set count_change [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco_compact: $changed instances changed or added, [dict size $cells_before] before and [llength [$block getInsts]] after"

# Write the database and the new scan order
save_stage $eco_dir/route/eco.odb
foreach {kind header} {chains "# chain clock length first last" order "# chain position flop"} {
  set file [open $eco_base/scan_stitch/$kind.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  set out [open $eco_dir/scan_stitch/$kind.txt w]
  if {$kind eq "chains"} {
    foreach line $lines {
      if {[string match #* $line]} {
        puts $out $line
        continue
      }
      regexp {^(\S+) (\S+) (\S+) (.*)$} $line -> chain clock length rest
      if {[lsearch -exact -index 1 $eco_links $chain] >= 0} {
        incr length
      }
      puts $out "$chain $clock $length $rest"
    }
  } else {
    set shift [dict create]
    foreach line $lines {
      if {[string match #* $line]} {
        puts $out $line
        continue
      }
      regexp {^(\S+) (\S+) (.*)$} $line -> chain position flop
      set link [lsearch -inline -exact -index 1 $eco_links $chain]
      if {$link ne "" && $position == [lindex $link 2]} {
        puts $out "$chain $position [lindex [lsearch -inline -exact -index 0 $eco_flops [lindex $link 0]] 1]"
      }
      if {$link ne "" && $position >= [lindex $link 2]} {
        incr position
      }
      puts $out "$chain $position $flop"
    }
  }
  close $out
}
puts "eco_compact: scan chains and order in $eco_dir/scan_stitch"

# Report the cells used, the nets changed and the names for the frozen
# table's exceptions
set file [open $eco_dir/route/eco_report.txt w]
puts $file "# base $eco_base/route/final.odb"
foreach inst $used {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts $file "cell [$inst getName] [[$inst getMaster] getName] $pins"
}
foreach name [lsort $rerouted] {
  puts $file "net $name"
}
foreach flop $eco_flops {
  puts $file "frozen_except [lindex $flop 1] [lindex $flop 0]"
}
puts $file "clock_leaf $eco_clock_leaf"
puts $file "antenna_nets $antenna_nets"
puts $file "route_violations $violations"
puts $file "instances_changed $changed"
close $file
puts "eco_compact: report $eco_dir/route/eco_report.txt"
if {$violations > 0 || $antenna_nets > 0 || $changed > 0 || $count_change != 0} {
  error "eco_compact: $violations route violations, $antenna_nets antenna nets, $changed instances changed"
}
