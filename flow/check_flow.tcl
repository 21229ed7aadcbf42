# MCOR flow checks at global placement

source flow/load.tcl
set odb $build_dir/place/global.odb
set failures {}

# Read the placed design under one mode's constraints. The tools' own
# warnings, such as a name that matches nothing, fail the run from its log.
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
load_liberty
read_db $odb
source $layer_rc_file
read_sdc constraints/$mode.sdc
check_setup -verbose
report_worst_slack -max
if {$mode ne "func"} {
  puts "check_flow: pass"
  exit 0
}

# Every supply pin on its supply net
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      puts "check_flow: open supply [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies open supply pins"
}

# Macros fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_flow: [llength $macros] macros checked"

# Legalize in this session only, then check the placement and both grids
set_placement_padding -masters $tie_master -left $placement_padding -right $placement_padding
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_flow: FAIL $failure"
  }
  exit 1
}
puts "check_flow: pass"
