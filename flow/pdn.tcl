# MCOR power grid

source flow/load.tcl
set out $build_dir/pdn/pdn.odb

load_liberty
read_db $build_dir/floorplan/floorplan.odb

# Supply nets for the cells, their wells and the SRAMs
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid: met1 rails, met4 straps up, met5 straps across, macros included
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps to the SRAMs' met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_placement_halo $macro_placement_halo $macro_placement_halo $macro_placement_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed each net at block pins on the met5 strap ends, west and east
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set dbu [$block getDbUnitsPerMicron]
set pin_length [expr {round($supply_pin_length * $dbu)}]
set die [$block getDieArea]
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                             [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "pdn: $name fed at $count met5 pins on the west and east edges"
}

save_stage $out
