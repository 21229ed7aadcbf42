# Clock arrival dump

source flow/settings.tcl
set_thread_count 4

set odb $::env(CLOCK_ODB)
set mode $::env(CLOCK_MODE)
set corner_role $::env(CLOCK_CORNER)
set out $::env(CLOCK_DUMP)
set corner [set corner_$corner_role]

# Load one corner alone, so that no arrival mixes two corners
define_corners $corner_role
read_liberty -corner $corner_role $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
set sram_view [dict get {slow lib typical lib fast fast.lib} $corner_role]
foreach master $sram_masters {
  read_liberty -corner $corner_role $kit_views/$master.$sram_view
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_views/$master.lef
}
read_db $odb

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $layer_rc_file
source $clock_rc_file

# Take parasitics from the routed wires where there are any, unless the
# estimate is asked for
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE)} {
  set routed 0
}
if {$routed} {
  # Extract with the kit's rules for this corner and its via resistances,
  # as sign-off does. CLOCK_RULES names another folder of rules files, such
  # as the scaled ones of a kit update.
  set rules_dir $rcx_rules_dir
  if {[info exists ::env(CLOCK_RULES)] && $::env(CLOCK_RULES) ne ""} {
    set rules_dir $::env(CLOCK_RULES)
  }
  set rules_file [dict get {slow max typical nom fast min} $corner_role]
  set rules $rules_dir/rules.openrcx.sky130A.$rules_file.calibre
  if {![file readable $rules]} {
    puts "clock_tree_dump: Error: no extraction rules $rules"
    exit 1
  }
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules

  # Pass the extraction to the timer through a SPEF. The timer does not see
  # extract_parasitics on its own and would time the wires as pin loads only.
  set spef [file rootname $out].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted_$rules_file
  if {$rules_dir ne "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"} {
    set parasitics ${parasitics}_[file tail [file normalize $rules_dir]]
  }
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "clock_tree_dump: $odb, mode $mode, corner $corner, $parasitics parasitics"

# Walk every clock net from its port. A register or macro clock pin is a
# sink, and any other cell passes the clock on from its output.
set file [open $out w]
puts $file "# corner $corner mode $mode parasitics $parasitics"
set sinks 0
set tree_pins 0
foreach port {clk_core clk_fab} {
  set clock [get_clocks -quiet $port]
  if {$clock eq ""} continue
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        puts "clock_tree_dump: no timing pin $pin_name"
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set slew [get_property $pin slew_max]
      set is_macro [string match BLOCK* [$master getType]]
      set is_register [expr {!$is_macro && [[$iterm getMTerm] getSigType] eq "CLOCK"
                              && ![string match *clkp* [$master getName]]}]
      if {$is_macro || $is_register} {
        set kind [expr {$is_macro ? "macro" : "register"}]
        puts $file "sink $port $kind $pin_name $late $early $slew"
        incr sinks
        continue
      }
      puts $file "tree $port [$master getName] $pin_name $late $early $slew"
      incr tree_pins
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set output_name [$inst getName]/[[$output getMTerm] getName]
          set output_pin [get_pins $output_name]
          puts $file "tree $port [$master getName] $output_name [get_property $output_pin arrival_max_rise] \
            [get_property $output_pin arrival_min_rise] [get_property $output_pin slew_max]"
          incr tree_pins
        }
      }
    }
  }
}
close $file
puts "clock_tree_dump: $sinks sinks and $tree_pins tree pins written to $out"
