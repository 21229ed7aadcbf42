// MCOR four-state reset check

`timescale 1ns / 1ps

module reset_x_check;

  localparam real PERIOD_CORE = 12.82;
  localparam real PERIOD_FAB = 20.0;

  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] m_res_tdata;
  wire m_res_tvalid;
  wire m_res_tlast;
  logic m_res_tready;
  wire [7:0] scan_out;

  integer failures;
  integer words;
  reg core_checked;
  reg fab_checked;
  reg no_reset;

  mcor dut (
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(m_res_tready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk_core = 0;
    #3.1;
    forever #(PERIOD_CORE / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 0;
    #7.6;
    forever #(PERIOD_FAB / 2) clk_fab = ~clk_fab;
  end

  // Control outputs after reset
  always @(posedge clk_core) begin
    if (core_checked) begin
      if ($isunknown(m_res_tvalid) || $isunknown(m_res_tlast)) begin
        failures = failures + 1;
        if (failures < 10)
          $display("%0.1f ns: m_res_tvalid %b, m_res_tlast %b", $realtime, m_res_tvalid, m_res_tlast);
      end
      if (m_res_tvalid === 1'b1 && $isunknown(m_res_tdata)) begin
        failures = failures + 1;
        $display("%0.1f ns: m_res_tdata %h", $realtime, m_res_tdata);
      end
      if (m_res_tvalid === 1'b1 && m_res_tready)
        words = words + 1;
    end
  end

  always @(posedge clk_fab) begin
    if (fab_checked && $isunknown(s_axis_tready)) begin
      failures = failures + 1;
      if (failures < 10)
        $display("%0.1f ns: s_axis_tready %b", $realtime, s_axis_tready);
    end
  end

  // Send one beat and wait until it is taken
  task send(input [63:0] data, input last);
    begin
      @(posedge clk_fab);
      s_axis_tdata <= data;
      s_axis_tlast <= last;
      s_axis_tvalid <= 1'b1;
      @(posedge clk_fab);
      while (s_axis_tready !== 1'b1)
        @(posedge clk_fab);
      s_axis_tvalid <= 1'b0;
    end
  endtask

  initial begin
    failures = 0;
    words = 0;
    core_checked = 0;
    fab_checked = 0;
    no_reset = $test$plusargs("no_reset");
    s_axis_tdata = 64'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_res_tready = 1'b1;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;

    // Assert both resets from an unknown start
    #5;
    if (!no_reset) begin
      rst_core_n = 1'b0;
      rst_fab_n = 1'b0;
    end
    $display("%0.1f ns: resets asserted", $realtime);
    @(posedge clk_core);
    @(posedge clk_core);
    core_checked = 1;
    @(posedge clk_fab);
    @(posedge clk_fab);
    fab_checked = 1;
    repeat (8) @(posedge clk_fab);
    #3.3;
    rst_fab_n = 1'b1;
    #7.1;
    rst_core_n = 1'b1;
    $display("%0.1f ns: resets released", $realtime);

    // Idle, then a READBACK and a packet of unknown type
    repeat (40) @(posedge clk_core);
    send({8'h04, 8'h05, 32'd0, 16'd0}, 1'b1);
    send({8'h07, 8'h06, 32'd0, 16'd1}, 1'b0);
    send(64'h0123_4567_89AB_CDEF, 1'b1);
    repeat (200) @(posedge clk_core);

    $display("%0.1f ns: %0d result words seen, %0d unknown samples", $realtime, words, failures);
    if (failures == 0 && words == 3)
      $display("RESET X CHECK PASS");
    else
      $display("RESET X CHECK FAIL");
    $finish;
  end

endmodule
