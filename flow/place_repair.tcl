# MCOR placement repair

source flow/load.tcl
set out $build_dir/place/repaired.odb

load_stage $build_dir/place/global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement

# Free the scan enable and the test mode input, which functional mode holds
# at 0. Under case analysis buffer_ports and repair skip them, and the bare
# scan_mode net read 1.33 ns of slew at sign-off.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports scan_mode]

# Remove the buffers that synthesis left behind tie cells, so that every
# load gets a tie cell of its own. Those at the tied scan outputs stay,
# because scan stitching hangs them on the chains. Repair leaves a constant net alone, and
# one such buffer drove addr1[0] of both template macros at 3.47 ns.
set block [ord::get_db_block]
set tied_buffers {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} continue
  if {[llength [$output_net getBTerms]] > 0} continue
  foreach iterm [$input_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tie_master} {
      lappend tied_buffers [$inst getName]
      break
    }
  }
}
puts "place_repair: [llength $tied_buffers] buffers on tied nets removed"
if {[llength $tied_buffers] > 0} {
  remove_buffers {*}$tied_buffers
}

# Buffer the ports and split tie fanout
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 $tie_master/HI
repair_tie_fanout -separation 2 $tie_master/LO

# Find a point just outside the macro's halo, across the nearest edge from a pin
proc beside_pin {box x y offset} {
  set gaps [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] / 1000.0 - $offset}] [expr {$y / 1000.0}]] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] / 1000.0 + $offset}] [expr {$y / 1000.0}]] \
    [expr {$y - [$box yMin]}] [list [expr {$x / 1000.0}] [expr {[$box yMin] / 1000.0 - $offset}]] \
    [expr {[$box yMax] - $y}] [list [expr {$x / 1000.0}] [expr {[$box yMax] / 1000.0 + $offset}]]]
  set best ""
  set best_gap 1e12
  foreach {gap point} $gaps {
    if {$gap < $best_gap} {
      set best $point
      set best_gap $gap
    }
  }
  return $best
}

# Give every SRAM input a buffer of its own beside the pin, so that no
# driver serves two macros and the long wire ends at a small buffer input.
# Every dout pin with a load gets a buffer beside it too. A dout pin left on
# a single register 30 um away read 41.9 fF in signoff-06, because antenna
# diodes joined its net. Tie cells already stand beside their pins. The short
# nets at the pins are kept from later repair, which would otherwise take
# the buffers out again on a critical path.
set pin_nets {}
set inputs_buffered 0
set outputs_buffered 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|csb[01]|web0|wmask0|din0|dout[01])} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set location [beside_pin $box $x $y $sram_pin_offset]
    set pin [get_pins [$inst getName]/$pin_name]
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads $other
        }
      }
      if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} continue
      insert_buffer -buffer_cell $sram_pin_buffer -net [get_nets [$net getName]] \
        -location $location -buffer_name sram_out
      incr outputs_buffered
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_master} continue
      insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin \
        -location $location -buffer_name sram_in
      incr inputs_buffered
    }
    lappend pin_nets [[$iterm getNet] getName]
  }
}
set_dont_touch [get_nets $pin_nets]
puts "place_repair: $inputs_buffered SRAM inputs and $outputs_buffered dout pins buffered beside the pin"

# Fix slew, capacitance and fanout
repair_design -max_utilization $repair_max_utilization \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement

# Fix setup at the slow corner by sizing and pin swaps only. With buffering
# allowed, the repair left a chain of about 30 buf_1 on one accumulator
# path, which read -1.27 ns once detailed placement had spread it.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization \
  -skip_buffering

# Clean up the slews that the timing moves left
repair_design -max_utilization $repair_max_utilization \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_worst_slack -max
report_tns

save_stage $out
