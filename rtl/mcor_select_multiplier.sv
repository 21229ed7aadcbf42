// MCOR select multiplier

module mcor_select_multiplier (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                issue,
  input  logic                clear,
  input  logic                shift,
  input  logic                subtract,
  input  logic                last,
  input  logic [2:0]          tag,
  input  logic [36:0]         operand,
  input  logic [7:0]          digit,
  output logic signed [109:0] accumulator,
  output logic                result_valid,
  output logic [2:0]          result_tag
);

  typedef struct packed {
    logic       clear;
    logic       shift;
    logic       subtract;
    logic       last;
    logic [2:0] tag;
  } pass_t;

  logic        operand_valid;
  logic        product_valid;
  pass_t       operand_pass;
  pass_t       product_pass;
  logic [36:0] operand_q;
  logic [7:0]  digit_q;
  logic [44:0] product_q;

  // Pass valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (flush) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      result_valid <= product_valid && product_pass.last;
    end
  end

  // Operand and product registers, zero digit and controls between passes
  pass_t issued_pass;

  assign issued_pass = issue ? {clear, shift, subtract, last, tag} : '0;

  always_ff @(posedge clk) begin
    operand_q <= operand;
    digit_q <= digit & {8{issue}};
    operand_pass <= issued_pass;
    product_q <= {8'd0, operand_q} * {37'd0, digit_q};
    product_pass <= operand_pass;
    result_tag <= product_pass.tag;
  end

  // Horner step: shift by one digit, then add or subtract the product.
  // An empty slot adds zero, so the accumulator needs no load enable.
  // The widest result, num^2 varM, stays below 2^108.
  logic signed [109:0] base;
  logic        [109:0] addend;

  assign base = product_pass.clear ? '0 : product_pass.shift ? accumulator <<< 8 : accumulator;
  assign addend = {65'd0, product_q} ^ {110{product_pass.subtract}};

  always_ff @(posedge clk) begin
    accumulator <= base + addend + {109'd0, product_pass.subtract};
  end

endmodule
