// MCOR coarse lane

module mcor_lane (
  input  logic        clk,
  input  logic [31:0] window,
  input  logic [31:0] template_row,
  input  logic        first,
  output logic [10:0] score
);

  logic [31:0] agree;
  logic [4:0]  count_low;
  logic [4:0]  count_high;
  logic [5:0]  count_sum;
  logic [10:0] score_base;

  // Count ones as one multi-operand sum
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++)
      total = total + {4'd0, bits[i]};
    return total;
  endfunction

  // Compare and count both halves
  assign agree = ~(window ^ template_row);

  always_ff @(posedge clk) begin
    count_low <= count_ones(agree[15:0]);
    count_high <= count_ones(agree[31:16]);
  end

  // Sum and accumulate, restarting on template row 0
  assign count_sum = {1'b0, count_low} + {1'b0, count_high};
  assign score_base = first ? 11'd0 : score;

  always_ff @(posedge clk) begin
    score <= score_base + {5'd0, count_sum};
  end

endmodule
