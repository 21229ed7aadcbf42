// MCOR input FIFO crossing under proof

module fifo_crossing (
  input  logic        clk_fab,
  input  logic        clk_core,
  input  logic        rst_fab_n,
  input  logic        rst_core_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready,
  output logic        flush,
  output logic [3:0]  probe_write_binary,
  output logic [3:0]  probe_read_binary,
  output logic [3:0]  probe_write_binary_sync,
  output logic [3:0]  probe_read_binary_sync,
  output logic [3:0]  probe_write_gray,
  output logic [3:0]  probe_read_gray,
  output logic        probe_ready,
  output logic        probe_hold_valid,
  output logic        probe_hold_tready,
  output logic [3:0]  probe_hold_word,
  output logic        probe_in_valid,
  output logic        probe_in_tready,
  output logic [3:0]  probe_in_word,
  output logic        probe_in_packet_next,
  output logic        probe_drop,
  output logic [31:0] probe_storage,
  output logic [2:0]  probe_flush_state,
  output logic        probe_flush_request_sync,
  output logic        probe_load
);

  logic            core_rst_n;
  logic            fab_core_rst_n;
  logic [8*65-1:0] storage;
  logic [3:0]      write_gray;
  logic [3:0]      read_gray;
  logic            flush_request;
  logic            flush_ack;

  mcor_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  mcor_reset_sync u_fab_core_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (fab_core_rst_n)
  );

  mcor_ingest u_ingest (
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .fab_core_rst_n (fab_core_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .storage        (storage),
    .write_gray     (write_gray),
    .read_gray      (read_gray),
    .flush_request  (flush_request),
    .flush_ack      (flush_ack)
  );

  mcor_fifo_read u_fifo_read (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .storage       (storage),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .flush         (flush)
  );

  // Expose the registers that the harness's invariants name. Only the words'
  // last flag and the three low data bits are observed.
  assign probe_write_binary      = u_ingest.write_binary;
  assign probe_read_binary       = u_fifo_read.read_binary;
  assign probe_write_binary_sync = u_fifo_read.write_binary_sync;
  assign probe_read_binary_sync  = u_ingest.read_binary_sync;
  assign probe_write_gray        = write_gray;
  assign probe_read_gray         = read_gray;
  assign probe_ready             = u_ingest.ready;
  assign probe_hold_valid        = u_ingest.hold_valid;
  assign probe_hold_tready       = u_ingest.hold_tready;
  assign probe_hold_word         = {u_ingest.hold_last, u_ingest.hold_data[2:0]};
  assign probe_in_valid          = u_ingest.in_valid;
  assign probe_in_tready         = u_ingest.in_tready;
  assign probe_in_word           = {u_ingest.in_last, u_ingest.in_data[2:0]};
  assign probe_in_packet_next    = u_ingest.in_packet_next;
  assign probe_drop              = u_ingest.drop;
  assign probe_flush_state       = u_ingest.flush_state;
  assign probe_flush_request_sync = u_fifo_read.flush_request_sync;
  assign probe_load              = u_fifo_read.load;

  for (genvar index = 0; index < 8; index++) begin : g_probe_word
    assign probe_storage[4*index +: 4] = {storage[65*index + 64], storage[65*index +: 3]};
  end

endmodule
