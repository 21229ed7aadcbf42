// MCOR clock gate

module mcor_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (clk_out)
  );

endmodule
