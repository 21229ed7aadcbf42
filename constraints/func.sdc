# MCOR functional mode

set core_period 12.82
set fabric_period 20.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.385 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fab
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Scan shift and test mode are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The SRAM pins' own slew limit is dropped from the run-time view, and this
# limit binds them instead
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_core clk_fab}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X \
  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_res_tready rst_core_n rst_fab_n scan_*}]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Input stream, DMA across the die
set fabric [at_mean_arrival clk_fab]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric -max 10.0 $stream_inputs
set_input_delay {*}$fabric -min 0.0 $stream_inputs
set_output_delay {*}$fabric -max 10.0 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0.0 [get_ports s_axis_tready]

# Result stream, filter next door
set core [at_mean_arrival clk_core]
set result_outputs [get_ports {m_res_tdata* m_res_tvalid m_res_tlast}]
set_input_delay {*}$core -max 5.1 [get_ports m_res_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_res_tready]
set_output_delay {*}$core -max 5.1 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# Scan ports, idle in functional mode, with 40% of the period outside.
# Chain 0 is on clk_fab and chains 1 to 7 on clk_core.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core -max 5.1 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 5.1 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# Both resets are asynchronous to both clocks. They get an input delay
# against their own domain's clock, and their paths are bounded by one core
# period with no hold check.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric 0.0 [get_ports rst_fab_n]
set asynchronous_inputs [get_ports {rst_core_n rst_fab_n}]
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# FIFO storage words are read only after the synchronized write pointer has
# passed them, so they are stable for a core period at least
set storage_words [get_cells {u_ingest.g_word*}]
set beat_register [get_cells {u_fifo_read.beat_data* u_fifo_read.beat_last*}]
set_max_delay $core_period -ignore_clock_latency -from $storage_words -to $beat_register
set_false_path -hold -from $storage_words -to $beat_register

# Gray-coded write pointer into its clk_core synchronizer
set write_pointer [get_cells {u_ingest.write_gray*}]
set write_pointer_sync [get_cells {u_fifo_read.u_write_gray_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync

# Gray-coded read pointer into its clk_fab synchronizer
set read_pointer [get_cells {u_fifo_read.read_gray*}]
set read_pointer_sync [get_cells {u_ingest.u_read_gray_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# Flush request into clk_core, a level held until acknowledged
set flush_request [get_cells {u_ingest.flush_request*}]
set flush_request_sync [get_cells {u_fifo_read.u_flush_request_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from $flush_request -to $flush_request_sync
set_false_path -hold -from $flush_request -to $flush_request_sync

# Flush acknowledgement into clk_fab, a level held until the request falls
set flush_ack [get_cells {u_fifo_read.flush_ack*}]
set flush_ack_sync [get_cells {u_ingest.u_flush_ack_sync.first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from $flush_ack -to $flush_ack_sync
set_false_path -hold -from $flush_ack -to $flush_ack_sync
