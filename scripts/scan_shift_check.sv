// MCOR scan shift testbench

`timescale 1ns/1ps

module mcor_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int FLUSH = 128;
  localparam real HALF_PERIOD = 25.0;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tlast;
  logic        s_axis_tready;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int lengths [CHAINS];
  int cycles;
  int failures;
  int seed;

  mcor dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (1'b1),
    .rst_fab_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tlast   (m_res_tlast),
    .m_res_tready  (1'b1)
  );

  // Both shift clocks run in phase at 20 MHz
  always #(HALF_PERIOD) clk_core = !clk_core;
  always #(HALF_PERIOD) clk_fab = !clk_fab;

  // Return the shortest delay at which a chain's output repeats its input
  // for the rest of the run, or -1 if none does
  function automatic int measured_length(int chain);
    int delay;
    int cycle;
    int found;
    found = -1;
    delay = 1;
    while (found < 0 && delay <= cycles - FLUSH) begin
      cycle = delay;
      while (cycle < cycles && seen[cycle][chain] === sent[cycle - delay][chain]) cycle++;
      if (cycle == cycles) found = delay;
      delay++;
    end
    return found;
  endfunction

  initial begin
    int longest;
    int measured;

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int length;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("scan_shift: FAIL no expected length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = longest + FLUSH;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end
    $display("scan_shift: shifting %0d cycles, longest chain %0d", cycles, longest);

    // Shift random bits in on the falling edge and sample the outputs there
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
        $fflush();
      end
    end

    // Compare every chain against its expected length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measured_length(chain);
      if (measured == lengths[chain]) begin
        $display("scan_shift: chain %0d pass, length %0d", chain, measured);
      end else begin
        $display("scan_shift: FAIL chain %0d expected length %0d, measured %0d", chain, lengths[chain], measured);
        failures++;
      end
    end
    if (failures == 0) $display("scan_shift: PASS all %0d chains", CHAINS);
    else $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule

// SRAM macros as black boxes that read zero

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule
