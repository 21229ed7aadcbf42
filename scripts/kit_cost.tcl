# Late kit update cost

source flow/load.tcl
source flow/settings_backend.tcl
source flow/kit_swap.tcl
set_thread_count $threads

# Inputs and outputs, from the environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set cost_odb [setting KIT_COST_ODB $build_dir/route/final.odb]
set cost_rules [setting KIT_COST_RULES build/kit_update]
set cost_dir [setting KIT_COST_DIR $build_dir/kit_cost/[file rootname [file tail $cost_odb]]]
set banned_list [setting KIT_COST_BANNED build/kit_update/banned_cells.txt]
set swap_output [setting KIT_COST_SWAP_OUTPUT ""]
set near_window 0.5
file mkdir $cost_dir
puts "kit_cost: $cost_odb with the rules in $cost_rules, results in $cost_dir"

# Extract a database at the slow and fast corners in a session of its own,
# because extraction rewrites the wires. SPEF files newer than the database
# are reused.
proc extract_corners {odb prefix} {
  global threads cost_rules
  set fresh 1
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef] || [file mtime ${prefix}_$corner.spef] < [file mtime $odb]} {
      set fresh 0
    }
  }
  if {$fresh} {
    puts "kit_cost: reusing ${prefix}_slow.spef and ${prefix}_fast.spef"
    return
  }
  set script "[list set_thread_count $threads]\n[list read_db $odb]\n"
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    append script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms\n"
  }
  append script "define_process_corner -ext_model_index 0 X\n"
  foreach {corner rules} {slow max fast min} {
    append script [list extract_parasitics -ext_model_file $cost_rules/rules.openrcx.sky130A.$rules.calibre] "\n"
    append script [list write_spef ${prefix}_$corner.spef.new] "\n"
  }
  exec openroad -no_init -exit << $script > ${prefix}_extract.log 2>@ stderr
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef.new]} {
      error "kit_cost: extraction of $odb wrote no ${prefix}_$corner.spef, see ${prefix}_extract.log"
    }
    file rename -force ${prefix}_$corner.spef.new ${prefix}_$corner.spef
  }
  puts "kit_cost: extracted $odb into ${prefix}_slow.spef and ${prefix}_fast.spef"
}

# Walk clk_core from its port, returning the sink pins and the tree's nets
proc clock_tree {} {
  set block [ord::get_db_block]
  set sinks {}
  set nets {}
  set pending [list [[$block findBTerm clk_core] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set is_macro [string match BLOCK* [$master getType]]
      set is_register [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *clkp* [$master getName]]}]
      if {$is_macro || $is_register} {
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
  return [list $sinks $nets]
}

# Print slack by corner, the electrical misses and the clk_core tree
proc report_state {label} {
  global cost_dir
  set line "kit_cost: $label:"
  foreach corner {slow fast} {
    foreach {check min_max} {setup -max hold -min} {
      set wns [sta::worst_slack $min_max -corner $corner]
      set tns [sta::total_negative_slack $min_max -corner $corner]
      append line [format " %s %s WNS %.3f TNS %.3f," $corner $check $wns $tns]
    }
  }
  append line [format " %d slew and %d capacitance misses, %d setup endpoints failing" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::endpoint_violation_count max]]
  puts $line
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $cost_dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $cost_dir/hold_paths.rpt

  # Insertion and skew of clk_core at the slow corner, on the late arrival
  lassign [clock_tree] sinks nets
  set late {}
  foreach pin $sinks {
    lappend late [list $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  set late [lsort -real -index 1 $late]
  set earliest [lindex $late 0]
  set latest [lindex $late end]
  puts [format "kit_cost: %s: clk_core %d sinks, insertion %.3f ns at %s, earliest %.3f ns, skew %.3f ns" \
    $label [llength $sinks] [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
  set file [open $cost_dir/clock_nets.txt w]
  puts $file [join $nets "\n"]
  close $file
}

# Count the banned instances by master, and those on paths within the
# window of the worst setup slack
proc report_banned {banned} {
  global near_window
  set block [ord::get_db_block]
  set worst [sta::worst_slack -max]
  set counts [dict create]
  set near [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $banned $master] < 0} continue
    dict incr counts $master
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      set slack [expr {min($slack, $pin_slack)}]
    }
    if {$slack <= $worst + $near_window} {
      dict incr near $master
    }
  }
  foreach master $banned {
    if {![dict exists $counts $master]} continue
    set close [expr {[dict exists $near $master] ? [dict get $near $master] : 0}]
    puts [format "kit_cost: banned %s %d instances, %d within %.1f ns of the worst setup slack %.3f ns" \
      $master [dict get $counts $master] $close $near_window $worst]
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts "kit_cost: banned total $total instances of [dict size $counts] masters"
}

# Record the master and place of every cell
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Name each pin of a net with its cell, master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Remove the fill, and the decaps that the fill step placed too. These are
# core cells to remove_fillers, and left in place they lock every free site.
proc remove_fill {} {
  global decap_masters
  remove_fillers
  set decaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]] && [lsearch -exact $decap_masters [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
      incr decaps
    }
  }
  puts "kit_cost: $decaps fill decaps removed"
}

# Open the global routes for edits
proc open_routes {} {
  global signal_layers clock_layers layer_adjustments tie_master placement_padding
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
  global_route -start_incremental
}

# Legalize the new and changed cells, every other cell locked, and route
# the given nets afresh, with a few antenna rounds at most
proc route_changes {places nets label} {
  global cost_dir droute_end_iteration diode_master antenna_ratio_margin
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "kit_cost: [llength $locked] of [llength [$block getInsts]] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "kit_cost: [llength $nets] nets to route"
  global_route -end_incremental -congestion_report_file $cost_dir/congestion_$label.rpt
  detailed_route -droute_end_iter $droute_end_iteration -output_drc $cost_dir/${label}_drc.rpt -verbose 1

  for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $cost_dir/${label}_antenna.rpt]
    puts "kit_cost: antenna round $round, $antenna_nets nets over the rule"
    if {$antenna_nets == 0} break
    repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
    check_placement
    detailed_route -droute_end_iter $droute_end_iteration -output_drc $cost_dir/${label}_drc.rpt -verbose 1
  }
}

# Load the database with its parasitics and the updated layer values. The
# SDC is read after the parasitics, as in the post-route repair.
set ::clock_tree_built 1
load_liberty
read_db $cost_odb
extract_corners $cost_odb $cost_dir/extracted
foreach corner {slow fast} {
  read_spef -corner $corner $cost_dir/extracted_$corner.spef
}
read_sdc constraints/func.sdc
if {[file exists $cost_rules/setRC.tcl]} {
  source $cost_rules/setRC.tcl
} else {
  source $layer_rc_file
}
set banned [kit_swap_read_list $banned_list]
report_state [file tail $cost_dir]
report_banned $banned
set block [ord::get_db_block]

# Replace the banned cells on a copy of the routed database
if {$swap_output ne ""} {
  set places [cell_places]
  remove_fill
  open_routes
  set swap [kit_swap_banned $banned]
  global_connect
  dict for {master count} [dict get $swap counts] {
    puts "kit_cost: replaced $count $master"
  }
  route_changes $places [dict get $swap nets] swap
  save_stage $swap_output
}

# Estimate what a repair round recovers, as the post-route repair does,
# with the banned masters kept out. The new wires are estimated and the
# rest keep their extraction. With an output the changes are routed too.
set repair_output [setting KIT_COST_REPAIR_OUTPUT ""]
if {[setting KIT_COST_REPAIR 0] || $repair_output ne ""} {
  set places [cell_places]
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
  }
  remove_fill
  open_routes
  set_dont_use [concat $dont_use $banned]
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $cts_max_utilization
  repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
  repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin \
    -max_utilization $cts_max_utilization
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr kept
    }
  }
  puts "kit_cost: repair kept $kept of [dict size $places] cells as they were, [llength [$block getInsts]] cells after"
  report_state "[file tail $cost_dir] after repair, new wires estimated"
  if {$repair_output ne ""} {
    set nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set name [$net getName]
      if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
      lappend nets $name
    }
    route_changes $places $nets repair
    save_stage $repair_output
  }
}
