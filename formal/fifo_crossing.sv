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
  output logic        flush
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

endmodule
