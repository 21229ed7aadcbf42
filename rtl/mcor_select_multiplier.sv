// MCOR select multiplier

module mcor_select_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        issue,
  input  logic        clear,
  input  logic        shift,
  input  logic        subtract,
  input  logic        last,
  input  logic [2:0]  tag,
  input  logic [36:0] operand,
  input  logic [7:0]  digit,
  output logic [71:0] result,
  output logic        result_negative,
  output logic        result_zero,
  output logic        result_valid,
  output logic [2:0]  result_tag
);

  // 110-bit accumulator in 14 limbs, the top one 6 bits wide. The widest
  // result, num^2 varM, stays below 2^108.
  localparam int LIMBS = 14;
  localparam int RESULT_LIMBS = 9;

  typedef struct packed {
    logic       clear;
    logic       shift;
    logic       subtract;
    logic [2:0] tag;
  } pass_t;

  logic        operand_last;
  logic        product_last;
  logic        accumulate_last;
  logic        resolve_last;
  pass_t       operand_pass;
  pass_t       product_pass;
  logic [2:0]  accumulate_tag;
  logic [2:0]  resolve_tag;

  // Last-pass markers, cleared by a flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_last <= 1'b0;
      product_last <= 1'b0;
      accumulate_last <= 1'b0;
      resolve_last <= 1'b0;
      result_valid <= 1'b0;
    end else if (flush) begin
      operand_last <= 1'b0;
      product_last <= 1'b0;
      accumulate_last <= 1'b0;
      resolve_last <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_last <= issue && last;
      product_last <= operand_last;
      accumulate_last <= product_last;
      resolve_last <= accumulate_last;
      result_valid <= resolve_last;
    end
  end

  // Operand stage, zero digit and controls between passes
  logic [36:0] operand_q;
  logic [7:0]  digit_q;

  always_ff @(posedge clk) begin
    operand_q <= operand;
    digit_q <= digit & {8{issue}};
    operand_pass <= issue ? {clear, shift, subtract, tag} : '0;
  end

  // Product stage, partial products to a sum row and a carry row. Both rows
  // stay below 2^45 because they add up to the product.
  logic [44:0] partial [8];
  logic [44:0] level1_sum [2];
  logic [44:0] level1_carry [2];
  logic [44:0] level2_sum [2];
  logic [44:0] level2_carry [2];
  logic [44:0] level3_sum;
  logic [44:0] level3_carry;
  logic [44:0] product_sum;
  logic [44:0] product_carry;

  function automatic logic [44:0] majority(input logic [44:0] a, input logic [44:0] b, input logic [44:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      partial[k] = ({8'd0, operand_q} & {45{digit_q[k]}}) << k;
    end

    for (int g = 0; g < 2; g++) begin
      level1_sum[g] = partial[3*g] ^ partial[3*g+1] ^ partial[3*g+2];
      level1_carry[g] = majority(partial[3*g], partial[3*g+1], partial[3*g+2]) << 1;
    end

    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = majority(level1_sum[0], level1_carry[0], level1_sum[1]) << 1;
    level2_sum[1] = level1_carry[1] ^ partial[6] ^ partial[7];
    level2_carry[1] = majority(level1_carry[1], partial[6], partial[7]) << 1;

    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = majority(level2_sum[0], level2_carry[0], level2_sum[1]) << 1;
  end

  always_ff @(posedge clk) begin
    product_sum <= level3_sum ^ level3_carry ^ level2_carry[1];
    product_carry <= majority(level3_sum, level3_carry, level2_carry[1]) << 1;
    product_pass <= operand_pass;
  end

  // Accumulate stage, Horner step over the product rows. The carry out of
  // each limb is held and enters the next limb one cycle later, so no carry
  // runs further than eight bits. An empty slot adds zero and moves the held
  // carries on.
  logic [109:0] accumulator;
  logic [12:0]  accumulator_carry;
  logic [109:0] base;
  logic [12:0]  base_carry;
  logic [109:0] addend_sum;
  logic [109:0] addend_carry;
  logic [109:0] merged_sum;
  logic [109:0] merged_carry;
  logic [LIMBS-1:0] limb_carry_in;

  assign base = product_pass.clear ? '0 : product_pass.shift ? accumulator << 8 : accumulator;
  assign base_carry = product_pass.clear ? '0 : product_pass.shift ? {accumulator_carry[11:0], 1'b0} : accumulator_carry;

  // Complemented rows for a subtract, plus one at bit 0 and one into limb 0
  assign addend_sum = {65'd0, product_sum} ^ {110{product_pass.subtract}};
  assign addend_carry = {65'd0, product_carry} ^ {110{product_pass.subtract}};

  // Merge base and product rows
  assign merged_sum = base ^ addend_sum ^ addend_carry;
  assign merged_carry = {(base[108:0] & addend_sum[108:0]) | (base[108:0] & addend_carry[108:0])
                       | (addend_sum[108:0] & addend_carry[108:0]), product_pass.subtract};
  assign limb_carry_in = {base_carry, product_pass.subtract};

  // Add limb by limb
  always_ff @(posedge clk) begin
    for (int i = 0; i < LIMBS - 1; i++) begin
      {accumulator_carry[i], accumulator[8*i +: 8]} <= 9'(merged_sum[8*i +: 8]) + 9'(merged_carry[8*i +: 8]) + 9'(limb_carry_in[i]);
    end
    accumulator[109:104] <= merged_sum[109:104] + merged_carry[109:104] + 6'(limb_carry_in[LIMBS-1]);
    accumulate_tag <= product_pass.tag;
  end

  // Resolve stage, held carries into their limbs
  logic [8*RESULT_LIMBS-1:0] resolve_sum;
  logic [LIMBS-2:0]          resolve_generate;
  logic [LIMBS-2:0]          resolve_propagate;
  logic [LIMBS-2:0]          resolve_zero;
  logic [5:0]                resolve_top;
  logic [LIMBS-1:0]          held_carry;
  logic [8:0]                limb_total [LIMBS-1];

  assign held_carry = {accumulator_carry, 1'b0};

  always_comb begin
    for (int i = 0; i < LIMBS - 1; i++) begin
      limb_total[i] = 9'(accumulator[8*i +: 8]) + 9'(held_carry[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIMBS - 1; i++) begin
      resolve_generate[i] <= limb_total[i][8];
      resolve_propagate[i] <= limb_total[i][7:0] == 8'hff;
      resolve_zero[i] <= limb_total[i][7:0] == 8'h00;
    end
    for (int i = 0; i < RESULT_LIMBS; i++) begin
      resolve_sum[8*i +: 8] <= limb_total[i][7:0];
    end
    resolve_top <= accumulator[109:104] + 6'(held_carry[LIMBS-1]);
    resolve_tag <= accumulate_tag;
  end

  // Result stage, carry chain over the limbs
  logic [LIMBS-1:0] limb_carry;
  logic [LIMBS-2:0] limb_zero;
  logic [5:0]       top;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < LIMBS - 1; i++) begin
      limb_carry[i] = carry;
      limb_zero[i] = carry ? resolve_propagate[i] : resolve_zero[i];
      carry = resolve_generate[i] || (resolve_propagate[i] && carry);
    end
    limb_carry[LIMBS-1] = carry;
    top = resolve_top + 6'(limb_carry[LIMBS-1]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_LIMBS; i++) begin
      result[8*i +: 8] <= resolve_sum[8*i +: 8] + 8'(limb_carry[i]);
    end
    result_negative <= top[5];
    result_zero <= &limb_zero && top == 6'd0;
    result_tag <= resolve_tag;
  end

  // Pass rules
  assert property (@(posedge clk) !issue || !(clear && shift));

endmodule
