// MCOR crossing proof models

// Synchronizer whose first stage may take the value its input had one
// global step before the edge, as a metastable flop can when the input
// changed just before sampling.
module mcor_sync #(
  parameter WIDTH = 1
) (
  input                  clk,
  input                  rst_n,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  (* anyseq *) reg [WIDTH-1:0] late;
  reg [WIDTH-1:0] d_step;
  reg [WIDTH-1:0] first_stage;

  always @($global_clock) begin
    d_step <= d;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= {WIDTH{1'b0}};
      q           <= {WIDTH{1'b0}};
    end else begin
      first_stage <= (d & ~late) | (d_step & late);
      q           <= first_stage;
    end
  end

endmodule

// Reset synchronizer whose release may be seen one edge late
module mcor_reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out_n
);

  (* anyseq *) reg late;
  reg rst_step;
  reg first_stage;
  reg second_stage;

  always @($global_clock) begin
    rst_step <= rst_in_n;
  end

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= rst_step || !late;
      second_stage <= first_stage;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
