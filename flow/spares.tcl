# MCOR spare cell clusters

source flow/load.tcl
source flow/spare_areas.tcl
set out $build_dir/place/spares.odb

load_stage $build_dir/place/repaired.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Derive the logic areas, keep-outs and pin strips from the floorplan
set areas [spare_areas $block]
foreach name {west_column lane_band fine_channel} {
  lassign [dict get $areas $name] left bottom right top
  puts [format "spares: %s %.1f %.1f %.1f %.1f" $name [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] \
    [expr {$right / 1000.0}] [expr {$top / 1000.0}]]
}

# Cluster sites beside the control logic named in the settings. Each site
# is the centroid of the group's registers, with the clusters set around it
# at the given offset.
set pitch [expr {int($spare_pitch * $dbu)}]
set offset [expr {int($spare_target_offset * $dbu)}]
set sites {}
foreach {group count patterns} $spare_targets {
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr registers
        break
      }
    }
  }
  if {$registers == 0} {
    puts "spares: Error: no register matches the $group control patterns"
    exit 1
  }
  set centre_x [expr {$sum_x / $registers}]
  set centre_y [expr {$sum_y / $registers}]
  if {$count == 4} {
    set points [list [list -1 -1] [list 1 -1] [list -1 1] [list 1 1]]
  } else {
    set points [list [list -1 0] [list 1 0]]
  }
  foreach point [lrange $points 0 [expr {$count - 1}]] {
    lassign $point step_x step_y
    set site [spare_clear_point $areas [expr {$centre_x + $step_x * $offset}] [expr {$centre_y + $step_y * $offset}]]
    if {$site eq ""} {
      puts "spares: Error: no clear site near the $group control registers"
      exit 1
    }
    lappend sites [list $group {*}$site]
  }
  puts [format "spares: %s control, %d registers around %.1f %.1f, %d clusters" $group $registers \
    [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] $count]
}

# Grid sites over each logic area at the spare pitch, in as many rows or
# columns as the area's clear span needs. A grid site within half a pitch of
# a control site is left out, because that cluster already serves it.
foreach name {west_column lane_band fine_channel} {
  lassign [dict get $areas clear_$name] left bottom right top
  set columns [expr {max(1, int(ceil(double($right - $left) / $pitch)))}]
  set rows [expr {max(1, int(ceil(double($top - $bottom) / $pitch)))}]
  set added 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $columns)}]
      set y [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $rows)}]
      set near 0
      foreach site $sites {
        lassign $site group site_x site_y
        if {abs($site_x - $x) + abs($site_y - $y) < $pitch / 2} {
          set near 1
        }
      }
      if {$near || [spare_clear_point $areas $x $y 0] eq ""} continue
      lappend sites [list $name $x $y]
      incr added
    }
  }
  puts "spares: $name grid $columns x $rows, $added clusters"
}

# Create the clusters. Cells are laid out in three rows around the site,
# and detailed placement legalizes them with the rest.
set masters {}
foreach {cell count} $spare_cluster {
  set master [$db findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} {
    puts "spares: Error: no master sky130_fd_sc_hd__$cell"
    exit 1
  }
  lappend masters $cell $count $master
}
set cluster 0
set spare_insts {}
set cells 0
set flops 0
foreach site $sites {
  lassign $site group site_x site_y
  set prefix [format "spare%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set row_x [list 0 0 0]
  set index 0
  set members {}
  foreach {cell count master} $masters {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$copy]
      set row [expr {$index % 3}]
      set x [expr {$site_x + [lindex $row_x $row] - 12 * 1000}]
      set y [expr {$site_y + ($row - 1) * $row_height}]
      set x [expr {$x - $x % $site_width}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lset row_x $row [expr {[lindex $row_x $row] + [[$inst getMaster] getWidth] + $site_width}]
      lappend members $inst
      incr index
    }
  }

  # Tie every input: data, scan and clock low, reset inactive. The gates
  # are dont_touch, and the flops are not, because a dont_touch flop stops
  # the clock tree builder.
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    incr cells
    if {$master_name eq $tie_master} {
      [$inst findITerm HI] connect $high
      [$inst findITerm LO] connect $low
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
  lappend spare_insts {*}$members
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "spares: %s %s at %.1f %.1f" $prefix $group [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}]]
  incr cluster
}

# Connect the supplies first: global_connect skips dont_touch instances
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch [expr {![[$inst getMaster] isSequential]}]
}
puts "spares: $cluster clusters, $cells cells, $flops flops"

save_stage $out
