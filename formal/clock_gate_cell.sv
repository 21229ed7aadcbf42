// MCOR clock gate cell function for the proof

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
