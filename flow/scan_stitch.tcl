# MCOR scan chain stitching

source flow/load.tcl
set out $build_dir/scan_stitch/stitched.odb
set report $build_dir/scan_stitch/chains.txt
set order_report $build_dir/scan_stitch/order.txt

load_stage $build_dir/place/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 7
set scan_input_buffer sky130_fd_sc_hd__buf_2

# Return the driving instance pin of a net, or the port that drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  return ""
}

# Trace a pin back through buffers and clock gates to its port. An inverter
# on the way means the flop samples on the falling edge, which the chains
# must not mix with rising-edge flops.
proc trace_to_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven"
    }
    lassign $driver kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {__(clk|buf)?buf_|__dlygate|__clkdlybuf} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      return "inverted:[[$driver getInst] getName]"
    } else {
      return "logic:[[$driver getInst] getName]"
    }
  }
  return "too deep"
}

# Sort the scan flops by clock port
set flops {}
set errors 0
set domains [dict create]
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue

  # Leave the spare flops out: they are tied off and carry no function
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    puts "scan_stitch: error [$inst getName] ([$master getName]) has no rising-edge clock pin"
    incr errors
    continue
  }
  set source [trace_to_port $clock_pin]
  set enable [trace_to_port [$inst findITerm SCE]]
  if {$enable ne $scan_enable_port} {
    puts "scan_stitch: error [$inst getName] shift enable traces to $enable"
    incr errors
  }
  if {$source ni {clk_core clk_fab}} {
    puts "scan_stitch: error [$inst getName] clock traces to $source"
    incr errors
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $source [list $inst $x $y]
}
puts "scan_stitch: $spares spare flops left out"
foreach source {clk_fab clk_core} {
  puts "scan_stitch: $source has [llength [dict get $domains $source]] scan flops"
}

# Check the clock gates open on the shift enable, and find any flop that
# is not a scan flop
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    set enable [trace_to_port [$inst findITerm SCE]]
    if {$enable ne $scan_enable_port} {
      puts "scan_stitch: error clock gate [$inst getName] test enable traces to $enable"
      incr errors
    }
  }
  if {[regexp {__(df|dl[rx]|edf)} $master]} {
    puts "scan_stitch: error [$inst getName] ($master) is not a scan flop"
    incr errors
  }
}

# Find the synchronizers' first stages by name
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    dict set first_stages $inst 1
  }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

proc port_location {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour, starting at the flop closest to a point
proc nearest_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set flop [lindex $flops $best_index]
    set flops [lreplace $flops $best_index $best_index]
    lappend path [lindex $flop 0]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  return $path
}

# Split the core flops into stripes of equal count, left to right, and give
# them to the core chains in the order of their scan outputs along the edge
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set total [llength $core_flops]
set outputs {}
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  lappend outputs [list $chain [lindex [port_location scan_out\[$chain\]] 0]]
}
set groups [dict create 0 [dict get $domains clk_fab]]
set first 0
set stripe 0
foreach entry [lsort -integer -index 1 $outputs] {
  set last [expr {($stripe + 1) * $total / $core_chains}]
  dict set groups [lindex $entry 0] [lrange $core_flops $first [expr {$last - 1}]]
  set first $last
  incr stripe
}

# Walk each group from its scan output backwards, so that the chain ends
# next to its output port and only the scan input net runs long. Move a
# synchronizer's first stage away from the end of a chain, because the
# crossing check would see it drive the output port.
set chains [dict create]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set path [nearest_path [dict get $groups $chain] {*}[port_location scan_out\[$chain\]]]
  set order [lreverse $path]
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position > 0 && [dict exists $first_stages [lindex $order $position]]} {
    incr position -1
  }
  if {$position != $last} {
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
  }
  dict set chains $chain $order
}

# Drive a pin from a net, dropping its old connection
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Stitch each chain from its scan input buffer through every flop's SCD
set removed 0
file mkdir [file dirname $report]
set file [open $report w]
puts $file "# chain clock length first last"
set order_file [open $order_report w]
puts $order_file "# chain position flop"
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set order [dict get $chains $chain]
  set input_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_input_buffer] scan_input_buffer_$chain]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_input_$chain]
  [$buffer findITerm X] connect $previous
  $buffer setLocation {*}[port_location scan_in\[$chain\]]
  $buffer setPlacementStatus PLACED

  set position 0
  foreach inst $order {
    reconnect [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }

  # Take the output buffer off its tie and hang it on the last flop
  set output_buffer [lindex [net_driver [[$block findBTerm scan_out\[$chain\]] getNet]] 1]
  set output_input [[$output_buffer getInst] findITerm A]
  set tie_net [$output_input getNet]
  reconnect $output_input $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match *conb* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed
    }
  }

  set clock [expr {$chain == 0 ? "clk_fab" : "clk_core"}]
  set last_inst [lindex $order end]
  if {[dict exists $first_stages $last_inst]} {
    puts "scan_stitch: error chain $chain ends on synchronizer [$last_inst getName]"
    incr errors
  }
  puts $file "$chain $clock [llength $order] [[lindex $order 0] getName] [$last_inst getName]"
  puts "scan_stitch: chain $chain on $clock, [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $file
close $order_file

# Remove buffers that only served a flop's own shift loop
set orphans 1
while {$orphans > 0} {
  set orphans 0
  foreach inst [$block getInsts] {
    if {![regexp {__(clk|buf)?buf_} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr orphans
    }
  }
  incr removed $orphans
}
puts "scan_stitch: $removed unloaded tie cells and buffers removed"

# Check the stitch, one scan input per flop and no loop back
set stitched 0
foreach chain [dict keys $chains] {
  foreach inst [dict get $chains $chain] {
    set shift_net [[$inst findITerm SCD] getNet]
    if {$shift_net eq [[$inst findITerm Q] getNet]} {
      puts "scan_stitch: error [$inst getName] still shifts its own output"
      incr errors
    }
    incr stitched
  }
}
puts "scan_stitch: $stitched flops stitched"
if {$errors > 0} {
  error "scan_stitch: $errors errors"
}

# Legalize the input buffers and repair the long scan input nets
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
detailed_placement
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose

# Rename nets that share a name with an instance, which a Verilog netlist
# cannot hold
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "scan_stitch: $renamed nets renamed apart from instances"

save_stage $out
write_verilog -remove_cells [list $tap_master] $build_dir/scan_stitch/stitched.v
puts "scan_stitch: netlist $build_dir/scan_stitch/stitched.v"
