# MCOR kit and design loading

source flow/settings.tcl
set_thread_count $threads

# Read the technology, the cells and the SRAM abstracts
proc load_lef {} {
  global tech_lef cell_lef kit_views sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_views/$master.lef
  }
}

# Read both timing corners. The SRAMs have a typical view only, which
# serves both corners under the SDC's derate.
proc load_liberty {} {
  global kit_views sram_masters cell_lib_dir corner_slow corner_fast
  define_corners slow fast
  foreach {corner name view} [list slow $corner_slow lib fast $corner_fast fast.lib] {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$name.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $kit_views/$master.$view
    }
  }
}

# Open a checkpoint with its functional constraints and wire models. The
# signal model follows the platform's, and the clock model comes later in
# the stages that need it.
proc load_stage {odb} {
  global platform_dir layer_rc_file signal_rc_file
  load_liberty
  read_db $odb
  read_sdc constraints/func.sdc
  source $layer_rc_file
  source $signal_rc_file
}

# Write a checkpoint
proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  puts "checkpoint: $odb"
}

# Name the scan twin of a kit flop, or nothing for any other cell
proc scan_twin {master} {
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $master -> flop]} {
    return sky130_fd_sc_hd__s$flop
  }
  return ""
}
