# MCOR flow settings

# Run
set design mcor
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Level and its build folder: the released block mcor, or the compact
# derivative mcor_compact, which make builds into a folder of its own
set level mcor
if {[info exists ::env(MCOR_LEVEL)]} {
  set level $::env(MCOR_LEVEL)
}
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set kit_views build/kit
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# Wire models and extraction rules of the kit
set layer_rc_file $platform_dir/setRC.tcl
set signal_rc_file flow/signal_rc.tcl
set clock_rc_file flow/clock_rc.tcl
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Corners by role
set corner_slow ss_100C_1v60
set corner_typical tt_025C_1v80
set corner_fast ff_n40C_1v95

# Cells kept out of synthesis and repair. Clock and delay cells are left to
# the clock tree and hold repair, and enable flops to avoid the slower
# enable scan flop.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}

# Synthesis
set clock_period_ps 12820
set adder_map han-carlson
# Modules mapped for delay with one of the kit flow's scripts. The area
# script maps for delay at about twice the cells. None of the released block
# needs it since the select multiplier keeps its carry-save rows in
# registers.
set delay_modules {}
set delay_script abc_area.script
set abc_driver sky130_fd_sc_hd__buf_4
set abc_load_ff 10

# Scan replacement, plain flop to its scan twin, and the scan enable tree
set scan_enable_port scan_en
set scan_enable_fanout 32
set scan_buffer_leaf sky130_fd_sc_hd__buf_4
set scan_buffer_branch sky130_fd_sc_hd__buf_8

# Floorplan
set utilization 0.45
set aspect_ratio 1.3
set outline_file flow/outline_fixed.tcl
# Row of the result macro: the south edge in front of the result pins, or
# the west end of the sign row above the west column
set result_macro_row south
set east_pocket_keepout 0
set core_margin 10.0
set macro_spacing 60.0
set macro_edge_spacing 60.0
set fine_channel 260.0
set macro_placement_halo 10.0
# Place every SRAM top edge 0.8 um above a multiple of 6.9 um, a grid on
# which the dout1 and clock pins meet the routing tracks cleanly.
set macro_top_grid 6.9
set macro_top_offset 0.8

# Macro roles, found by master and the wrapper's instance name
set macro_roles {
  S0 sky130_sram_1kbyte_1rw1r_32x256_8 {sign*0*}
  S1 sky130_sram_1kbyte_1rw1r_32x256_8 {sign*1*}
  S2 sky130_sram_1kbyte_1rw1r_32x256_8 {sign*2*}
  T0 sky130_sram_1kbyte_1rw1r_32x256_8 {templ*0*}
  T1 sky130_sram_1kbyte_1rw1r_32x256_8 {templ*1*}
  R  sky130_sram_1kbyte_1rw1r_32x256_8 {record*}
  G0 sky130_sram_2kbyte_1rw1r_32x512_8 {gray*0*}
  G1 sky130_sram_2kbyte_1rw1r_32x512_8 {gray*1*}
  G2 sky130_sram_2kbyte_1rw1r_32x512_8 {gray*2*}
  G3 sky130_sram_2kbyte_1rw1r_32x512_8 {gray*3*}
}

# Pins by edge, as port name patterns
set pins_west {clk_fab rst_fab_n s_axis_*}
set pins_south {m_res_* clk_core rst_core_n scan_*}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 81.42
set strap4_offset 40.71
set strap5_width 3.2
set strap5_pitch 54.4
set strap5_offset 27.2
set supply_pin_length 10.0

# Taps
set tap_distance 14

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Spare cells: none in the released block. Spare instances take this
# prefix wherever a level has them.
set spare_cells 0
set spare_prefix spare

# Placement
set place_density 0.55
set place_timing_overflows {}
set placement_padding 1
set setup_margin 0.2
set repair_max_utilization 70
# Repair keeps this share of the slew and capacitance limits in hand. The
# fitted wire model of flow/signal_rc.tcl is no longer light on average,
# but its capacitance error on nets of 500 um and over still has a
# standard deviation of 25% against the kit's extraction.
set repair_slew_margin 25
set repair_cap_margin 25

# SRAM pin drivers. A buffer stands this far (um) outside the macro edge,
# just clear of the halo.
set sram_pin_buffer sky130_fd_sc_hd__buf_4
set sram_pin_offset 12.0

# Settings of the compact derivative
if {$level eq "mcor_compact"} {
  source flow/settings_compact.tcl
} elseif {$level ne "mcor"} {
  error "settings: unknown level $level"
}
