# MCOR scan flop replacement

source flow/load.tcl
set out $build_dir/scan/scan.odb

load_liberty
read_db $build_dir/pdn/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap every flop for its scan twin under the same name. The shift input
# loops back from the flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }

  set output [$scan findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}__q]
  }
  [$scan findITerm SCD] connect [$output getNet]
  [$scan findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Hang a list of pins under new buffers, a group of pins for each, and return
# the buffers' input pins
proc buffer_groups {pins master size prefix} {
  global block db
  set inputs {}
  set count 0
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]

    # Give the net a name of its own, because a net named like its driver
    # loses its parasitics in the sign-off extraction and breaks Icarus
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach pin [lrange $pins $first [expr {$first + $size - 1}]] {
      $pin disconnect
      $pin connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr count
  }
  return $inputs
}

# Distribute the scan enable through two buffer levels, the registers taken
# in name order so that each leaf serves one unit's neighbours. A single
# net of thousands of pins makes every later parasitic estimate slow.
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lappend sinks [list [[$iterm getInst] getName] $iterm]
}
set sinks [lmap entry [lsort -index 0 $sinks] {lindex $entry 1}]
set leaves [buffer_groups $sinks $scan_buffer_leaf $scan_enable_fanout scan_enable_leaf]
set branches [buffer_groups $leaves $scan_buffer_branch $scan_enable_fanout scan_enable_branch]
foreach pin $branches {
  $pin connect $scan_enable
}
puts "scan: scan enable reaches [llength $sinks] pins through [llength $leaves] leaf and [llength $branches] branch buffers"

global_connect
save_stage $out
