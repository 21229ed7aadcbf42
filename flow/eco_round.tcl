# MCOR repair round procedures

set eco_start [clock seconds]

# Print the minutes since the session started
proc report_time {label} {
  global eco_start
  puts [format "eco: %s at %.1f min" $label [expr {([clock seconds] - $eco_start) / 60.0}]]
}

# Extract a saved database at the slow and fast corners into PREFIX_slow.spef
# and PREFIX_fast.spef and read them. This runs in a session of its own,
# because extraction rewrites the wires and drops the router's patches.
proc extract_corners {odb prefix} {
  global threads rcx_rules_dir via_resistances
  set script "[list set_thread_count $threads]\n[list read_db $odb]\n"
  foreach {layer ohms} $via_resistances {
    append script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms\n"
  }
  append script "define_process_corner -ext_model_index 0 X\n"
  foreach {corner rules} {slow max fast min} {
    file delete ${prefix}_$corner.spef
    append script [list extract_parasitics -ext_model_file $rcx_rules_dir/rules.openrcx.sky130A.$rules.calibre] "\n"
    append script [list write_spef ${prefix}_$corner.spef] "\n"
  }
  exec openroad -no_init -exit << $script > ${prefix}_extract.log 2>@ stderr
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef]} {
      error "eco: extraction of $odb wrote no ${prefix}_$corner.spef, see ${prefix}_extract.log"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  puts "eco: parasitics of $odb from $rcx_rules_dir read from ${prefix}_slow.spef, ${prefix}_fast.spef"
}

# Read the extraction in PREFIX_slow.spef and PREFIX_fast.spef again after
# an edit, without the nets named in the dict TOUCHED: their SPEF networks
# still end on the pins they had, and they keep the placement estimate,
# which must be made first
proc read_untouched_spef {prefix touched} {
  foreach corner {slow fast} {
    set in [open ${prefix}_$corner.spef]
    set out [open ${prefix}_${corner}_untouched.spef w]
    set names [dict create]
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*D_NET (\S+)} $line -> key]} {
        set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
        set skip [dict exists $touched $name]
        incr dropped $skip
      } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
        dict set names $key $name
      }
      if {!$skip} {
        puts $out $line
      }
      if {$skip && [string match {\*END*} $line]} {
        set skip 0
      }
    }
    close $in
    close $out
    read_spef -corner $corner ${prefix}_${corner}_untouched.spef
    puts "eco: $dropped of [dict size $touched] touched nets left out of the $corner parasitics"
  }
}

# Print the electrical misses and the slack at both corners
proc report_state {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "eco: %s: %d slew and %d capacitance misses, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $label $slew $capacitance $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Repair setup. The resizer can stop on RSZ-0074, where the global route of
# a net that an earlier round routed again misses some of its pins (signoff-08,
# round 4). That net is then left as it is, and the repair runs again.
proc repair_setup_checked {args} {
  set block [ord::get_db_block]
  set kept {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing -setup {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {RSZ-0074\] .* and net '([^']+)'} $output -> name]} {
      error "eco: setup repair failed: $message"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: setup repair stopped on RSZ-0074 at $name, which is no net"
    }
    $net setDoNotTouch 1
    lappend kept $net
    puts "eco: setup repair attempt $attempt stopped on RSZ-0074 at $name, net kept as it is"
  }
  foreach net $kept {
    $net setDoNotTouch 0
  }
  if {$failed} {
    error "eco: setup repair stopped on RSZ-0074 in each of 5 attempts"
  }
}

# Name each pin of a net with its cell, master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Remove the fill. The kit's decap cells are not spacers, so remove_fillers
# leaves them, and the filler's own decaps are removed by name.
proc remove_fill {} {
  global decap_masters
  remove_fillers
  set decaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]] && [[$inst getMaster] getName] in $decap_masters} {
      odb::dbInst_destroy $inst
      incr decaps
    }
  }
  puts "eco: $decaps decap cells of the fill removed"
}

# Record every cell and the pins of every signal net, to find what the
# repair changes
proc record_layout {} {
  global cells_before pins_before
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Legalize the new and resized cells alone. Every unchanged cell is locked
# for the placer and released after. Tie cells stay free, so that the placer
# can restore their padding where a grown neighbour took it.
proc place_changes {} {
  global cells_before tie_master
  set block [ord::get_db_block]
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      incr changed
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] eq $tie_master} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: $changed new or changed cells, [llength $locked] unchanged cells locked of [llength [$block getInsts]]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Count the router's markers in a report. The router writes the report
# even when it is clean, so a missing one is an error.
proc count_violations {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Name the nets of an antenna report
proc antenna_nets {report} {
  set file [open $report]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  set names {}
  foreach {line name} $nets {
    lappend names $name
  }
  return [lsort -unique $names]
}

# Read each gate pin over an antenna rule, with its net and by how much its
# worst ratio passes the rule, from a check_antennas report
proc antenna_pins {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set ratio 0
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      set excess [expr {$ratio / $required}]
      if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $excess} {
        dict set pins $pin [list $net $excess]
      }
    }
  }
  return $pins
}

# Put a buffer in front of a gate pin, at the pin's cell, on a net of its
# own. The driven net loses its wires, so that the router joins the buffer.
proc buffer_gate {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin for an antenna buffer"
  }
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set index 1
  while {[$block findInst eco_antenna_buffer_$index] ne "NULL" || [$block findNet eco_antenna_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6] eco_antenna_buffer_$index]
  set gate_net [odb::dbNet_create $block eco_antenna_net_$index]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $iterm disconnect
  $iterm connect $gate_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $gate_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a diode beside each gate pin of a net, on that net. The net loses
# its wires, so that the router joins the diodes. Returns the diodes.
proc diode_gates {net_name} {
  global diode_master
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name for antenna diodes"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set master [[ord::get_db] findMaster $diode_master]
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $master} continue
    set index 1
    while {[$block findInst eco_antenna_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master eco_antenna_diode_$index]
    [$diode findITerm DIODE] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
  return $diodes
}

# Legalize a few new cells with every other placed cell locked
proc place_only {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of every net with a wire end inside one of its own pins on
# an edge of the router's first-pass boxes, which are seven gcells a side
# from the grid's origin. The box beyond the edge takes the pin into the net
# but can hold none of its access points, and the router stops on DRT-1231.
# The route stage cut clknet_5_30__leaf_clock_root_net at y 1497.3 um inside
# the CLK pin of u_parser.g_sign_pair[7].u_gate.u_cell_413, which crosses
# that edge by 5 nm (post-04).
proc drop_wires_split_in_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set box_gcells 7
  set edges_x [dict create]
  set edges_y [dict create]
  foreach {edges lines} [list edges_x [$grid getGridX] edges_y [$grid getGridY]] {
    for {set index 0} {$index < [llength $lines]} {incr index $box_gcells} {
      dict set $edges [lindex $lines $index] 1
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue

    # Find the segment ends on a box edge across the segment
    set ends {}
    set last {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          set layer [$decoder getLayer]
          set last {}
        }
        continue
      }
      if {[llength $last] == 2} {
        lassign $last x0 y0
        lassign $point x1 y1
        foreach {x y} [list $x0 $y0 $x1 $y1] {
          if {($x0 == $x1 && [dict exists $edges_y $y]) || ($y0 == $y1 && [dict exists $edges_x $x])} {
            lappend ends [list $layer $x $y]
          }
        }
      }
      set last $point
    }

    # Drop the net's wires if such an end lies in one of its pins
    set found ""
    foreach end $ends {
      lassign $end layer x y
      foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          if {$shape_layer ne $layer} continue
          if {[$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
            set found [format "%s end at (%.3f, %.3f) in %s/%s" [$layer getName] [expr {$x / 1000.0}] \
              [expr {$y / 1000.0}] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
          }
        }
      }
    }
    if {$found eq ""} continue
    odb::dbWire_destroy [$net getWire]
    puts "eco: wires of [$net getName] dropped, $found on a first-pass box edge"
  }
}

# Pins without an access point. Where the router still stops on one
# (DRT-1231), which happens on a routed block on nets that no edit touched
# ('signoff help closing', ECOs), the session cannot route again: a second
# detailed_route in it started from the failed attempt's 1,529 violations
# and stalled at about 1,550 (trial on signoff-07). So the stage names the
# pins in its drop list and runs again in a fresh session, which drops the
# wires of those pins' nets before its edits. A stage sets stage_script and
# drop_list before it calls start_drop_list.
proc start_drop_list {} {
  global drop_list
  drop_wires_split_in_pins
  set block [ord::get_db_block]
  if {![info exists ::env(ECO_ATTEMPT)]} {
    file delete $drop_list
    return
  }
  set file [open $drop_list]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: drop list names $name, which is no connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: attempt $::env(ECO_ATTEMPT), wires of [[$iterm getNet] getName] dropped for $name"
  }
}

# Route in detail, or on DRT-1231 add the pins to the drop list and run the
# whole stage again in a fresh session, three attempts at most
proc detailed_route_checked {report} {
  global droute_end_iteration drop_list stage_script
  file delete $report
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $droute_end_iteration -output_drc $report -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins {}
  foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    lappend pins $name
  }
  if {[llength $pins] == 0} {
    error "eco: detailed route failed: $message"
  }
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
  if {$attempt >= 3} {
    error "eco: detailed route stopped on pins without access points in attempt $attempt: $pins"
  }
  set file [open $drop_list a]
  foreach name $pins {
    puts $file $name
  }
  close $file
  puts "eco: attempt $attempt stopped on [llength $pins] pins without access points ([join $pins { }]),\
    running $stage_script again in a fresh session"
  set ::env(ECO_ATTEMPT) [expr {$attempt + 1}]
  exec openroad -no_init -exit $stage_script >@ stdout 2>@ stderr
  exit 0
}

# Route the nets whose pins changed or moved. Their wires are dropped, so
# that the router connects them afresh, and every other net keeps its wires.
# The nets named in FRESH_NETS, whose wires the caller dropped, also get new
# guides.
proc route_changes {dir {fresh_nets {}}} {
  global pins_before droute_end_iteration diode_master antenna_ratio_margin congestion_iterations
  global antenna_net_diodes
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route of [llength [$block getNets]]"
  global_route -end_incremental {*}[global_route_flags] -congestion_report_file $dir/congestion_eco.rpt

  # Route the fresh nets globally on their own. The incremental route keeps
  # the old guides of a net whose pins did not move, and the detailed router
  # followed them around the same detour again (signoff-11). This route sees
  # the blockages but no other net, so each guide runs from pin to driver.
  if {[llength $fresh_nets] > 0} {
    foreach name $fresh_nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name to route on its own"
      }
      grt::add_net_to_route $net
    }
    global_route -congestion_iterations $congestion_iterations {*}[global_route_flags]
    puts "eco: [llength $fresh_nets] nets with new guides of their own"
  }
  report_time "global route done"

  detailed_route_checked $dir/eco_drc.rpt
  report_time "detailed route done"

  # Repair antennas for a few rounds at most, while each round lowers the
  # count. The first round adds diodes. A diode that finds no room beside its
  # gate joins the net elsewhere and protects nothing, so later rounds put a
  # buffer in front of each gate still over the rule, as the route stage does.
  set antenna_rounds 3
  set last_count -1
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_nets [check_antennas -report_file $dir/eco_antenna.rpt]
    set nets [antenna_nets $dir/eco_antenna.rpt]
    puts "eco: antenna round $round, $antenna_nets nets over the rule: [join [lrange $nets 0 9] { }]"
    if {$antenna_nets == 0} break
    if {$last_count >= 0 && $antenna_nets >= $last_count} {
      puts "eco: antenna round $round gains nothing on the last, stopped"
      break
    }
    # Diodes only while the global router still knows every net. Once nets
    # were routed on their own, it holds those nets alone, and the diode
    # repair crashed in GlobalRouter::addDirtyNet on a net outside them
    # (signoff-12, post-route stage of the compact derivative), so the
    # gates are buffered from the first round on.
    if {$round == 1 && [llength $fresh_nets] == 0} {
      repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
    } else {
      set buffers {}
      set round_nets [dict create]
      dict for {pin violation} [antenna_pins $dir/eco_antenna.rpt] {
        lassign $violation net excess

        # Where antenna_net_diodes is set and nets were routed on their
        # own, each net over the rule gets a diode beside each of its gate
        # pins, clock nets too, since this state runs no diode repair. A
        # buffer round routes the whole net again, and a net of many gates
        # came back over the rule at another gate in each of three rounds
        # (compact-09); in a trial on compact-09's routed database, the
        # global route after four antenna buffers, on nets routed on their
        # own, stopped on a vector range error inside the router.
        if {$antenna_net_diodes && [llength $fresh_nets] > 0} {
          if {![dict exists $round_nets $net]} {
            dict set round_nets $net 1
            set diodes [diode_gates $net]
            puts [format "eco: %s over the rule at %s, %.2f times the rule: %d diodes beside its gate pins" \
              $net $pin $excess [llength $diodes]]
            lappend buffers {*}$diodes
          }
          continue
        }

        # Leave clock nets to the diodes, because the tree is frozen
        if {[[[ord::get_db_block] findNet $net] getSigType] eq "CLOCK"} {
          puts [format "eco: %s on clock net %s left to the diodes, %.2f times the rule" $pin $net $excess]
          continue
        }
        dict set round_nets $net 1
        puts [format "eco: buffer in front of %s on %s, %.2f times the rule" $pin $net $excess]
        lappend buffers [buffer_gate $pin]
      }
      global_connect
      place_only $buffers

      # Route globally again, so that the buffered nets have guides. The
      # router leaves a net without guides open, also after incremental
      # global routing around the insertion (signoff-06). Routed nets keep
      # their wires. Once nets were routed on their own, the global router
      # routes only the nets named to it for the rest of the session, so
      # the buffered nets are named too.
      #
      # Clock nets are not named. Routed on its own, a clock net does not
      # keep to the clock layers: clock_root_split_6_net, which took a diode
      # here in signoff-14, came back on met1 (474 um) and met2 (1,131 um)
      # where the route stage had it on met3 (571 um) and met4 (1,142 um),
      # with or without the diode (trials compact-14); its sinks then read
      # up to 0.14 ns later. A clock net with a new diode keeps the guides
      # of its earlier route instead, and the detailed router joins the
      # diode on them (compact-14: the net back on met3 and met4, the diode
      # joined, no antenna net left).
      set route_named 1
      if {[llength $fresh_nets] > 0} {
        set named [dict create]
        foreach buffer $buffers {
          foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $named [$net getName]]} continue
            if {[$net getSigType] eq "CLOCK"} {
              puts "eco: clock net [$net getName] keeps its guides"
              continue
            }
            dict set named [$net getName] 1
            grt::add_net_to_route $net
          }
        }
        set route_named [expr {[dict size $named] > 0}]
      }
      if {$route_named} {
        global_route -congestion_iterations $congestion_iterations {*}[global_route_flags]
      }
    }
    check_placement
    detailed_route_checked $dir/eco_drc.rpt
    report_time "antenna round $round routed"
    set last_count $antenna_nets
  }
  set antenna_nets [check_antennas -report_file $dir/eco_antenna.rpt]
  set violations [count_violations $dir/eco_drc.rpt]
  puts "eco: $antenna_nets antenna nets, $violations detailed route violations"
  return $violations
}
