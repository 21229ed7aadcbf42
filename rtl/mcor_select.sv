// MCOR winner selection

module mcor_select (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [3:0]         count,
  input  logic [17:0]        sum_t,
  input  logic [25:0]        sum_t2,
  input  logic [15:0]        threshold,
  input  logic               abort,
  input  logic               offset_valid,
  output logic               offset_ready,
  input  logic signed [7:0]  offset_x,
  input  logic signed [7:0]  offset_y,
  input  logic [2:0]         offset_survivor,
  input  logic [25:0]        sum_tm,
  input  logic [25:0]        sum_m2,
  input  logic [17:0]        sum_m,
  input  logic               offset_last,
  output logic               done,
  output logic [1:0]         status,
  output logic [5:0]         winner_x,
  output logic [5:0]         winner_y,
  output logic [2:0]         winner_survivor,
  output logic signed [37:0] num,
  output logic [36:0]        var_m,
  output logic [36:0]        var_t,
  output logic               busy
);

  localparam logic [1:0] MATCH = 2'd0;
  localparam logic [1:0] WEAK = 2'd1;
  localparam logic [1:0] NO_FIT = 2'd2;
  localparam logic [1:0] NO_PEAK = 2'd3;

  typedef enum logic [4:0] {
    IDLE,
    VARIANCE_T,
    WAIT_VARIANCE_T,
    OFFSET_WAIT,
    NUMERATOR,
    VARIANCE_M,
    WAIT_VARIANCE_M,
    SQUARE,
    WAIT_SQUARE,
    COMPARE,
    WAIT_COMPARE,
    REPLACE,
    OFFSET_DONE,
    SCALE,
    WAIT_SCALE,
    TEST,
    WAIT_TEST,
    FINISH
  } state_t;

  // Result tags of the multiplier
  localparam logic [2:0] TAG_VARIANCE_T = 3'd0;
  localparam logic [2:0] TAG_NUMERATOR = 3'd1;
  localparam logic [2:0] TAG_VARIANCE_M = 3'd2;
  localparam logic [2:0] TAG_SQUARE = 3'd3;
  localparam logic [2:0] TAG_COMPARE = 3'd4;
  localparam logic [2:0] TAG_SCALE = 3'd5;
  localparam logic [2:0] TAG_TEST = 3'd6;

  state_t              state;
  logic [4:0]          pass;
  logic [3:0]          count_q;
  logic [17:0]         sum_t_q;
  logic [25:0]         sum_t2_q;
  logic [15:0]         threshold_q;
  logic signed [37:0]  num_a;
  logic                num_positive;
  logic [36:0]         var_m_a;
  logic [71:0]         square_a;
  logic [71:0]         square_w;
  logic                winner_valid;
  logic [71:0]         result;
  logic                result_negative;
  logic                result_zero;
  logic                result_positive;
  logic                result_valid;
  logic [2:0]          result_tag;
  logic                in_range;
  logic                eligible;

  // Digit of a value, zero beyond its width
  function automatic logic [7:0] digit_of(input logic [71:0] value, input logic [4:0] position);
    logic [7:0] digit;
    digit = '0;
    for (int i = 0; i < 9; i++) begin
      if (position == 5'(i)) begin
        digit = value[8*i +: 8];
      end
    end
    return digit;
  endfunction

  // Job registers
  always_ff @(posedge clk) begin
    if (start) begin
      sum_t_q <= sum_t;
      sum_t2_q <= sum_t2;
      threshold_q <= threshold;
    end
  end

  // Pass sequence of each step
  logic        issue;
  logic        clear;
  logic        shift;
  logic        subtract;
  logic        last;
  logic [2:0]  tag;
  logic [36:0] operand;
  logic [7:0]  digit;
  logic [3:0]  half;
  logic [71:0] factor_z;
  logic [36:0] factor_x;
  logic [36:0] factor_y;

  assign half = pass[4:1];

  always_comb begin
    issue = 1'b0;
    clear = 1'b0;
    shift = 1'b0;
    subtract = 1'b0;
    last = 1'b0;
    tag = TAG_VARIANCE_T;
    operand = '0;
    digit = '0;
    factor_x = {11'd0, sum_t2_q};
    factor_y = {19'd0, sum_t_q};
    factor_z = {54'd0, sum_t_q};
    case (state)
      NUMERATOR: begin
        factor_x = {11'd0, sum_tm};
        factor_y = {19'd0, sum_m};
        factor_z = {54'd0, sum_t_q};
      end
      VARIANCE_M: begin
        factor_x = {11'd0, sum_m2};
        factor_y = {19'd0, sum_m};
        factor_z = {54'd0, sum_m};
      end
      default: begin
      end
    endcase
    case (state)
      // 1024 x - y z, z in three digits
      VARIANCE_T, NUMERATOR, VARIANCE_M: begin
        issue = 1'b1;
        tag = state == VARIANCE_T ? TAG_VARIANCE_T : state == NUMERATOR ? TAG_NUMERATOR : TAG_VARIANCE_M;
        case (pass[1:0])
          2'd0: begin
            clear = 1'b1;
            subtract = 1'b1;
            operand = factor_y;
            digit = digit_of(factor_z, 5'd2);
          end
          2'd1: begin
            shift = 1'b1;
            operand = factor_x;
            digit = 8'd4;
          end
          2'd2: begin
            subtract = 1'b1;
            operand = factor_y;
            digit = digit_of(factor_z, 5'd1);
          end
          default: begin
            shift = 1'b1;
            subtract = 1'b1;
            last = 1'b1;
            operand = factor_y;
            digit = digit_of(factor_z, 5'd0);
          end
        endcase
      end
      // num squared, five digits; an eligible num is positive and below 2^36
      SQUARE: begin
        issue = 1'b1;
        tag = TAG_SQUARE;
        clear = pass == 5'd0;
        shift = pass != 5'd0;
        last = pass == 5'd4;
        operand = num_a[36:0];
        digit = digit_of({34'd0, num_a}, 5'd4 - pass);
      end
      // num_a^2 varM_w - num_w^2 varM_a, digits interleaved
      COMPARE: begin
        issue = 1'b1;
        tag = TAG_COMPARE;
        last = pass == 5'd17;
        if (!pass[0]) begin
          clear = pass == 5'd0;
          shift = pass != 5'd0;
          operand = var_m;
          digit = digit_of(square_a, 5'd8 - {1'b0, half});
        end else begin
          subtract = 1'b1;
          operand = var_m_a;
          digit = digit_of(square_w, 5'd8 - {1'b0, half});
        end
      end
      // threshold times varT
      SCALE: begin
        issue = 1'b1;
        tag = TAG_SCALE;
        clear = pass == 5'd0;
        shift = pass != 5'd0;
        last = pass == 5'd1;
        operand = var_t;
        digit = pass == 5'd0 ? threshold_q[15:8] : threshold_q[7:0];
      end
      // num_w^2 65536 - threshold varT varM_w over digit positions 10 to 0.
      // The num_w^2 digits enter times one, two positions higher.
      TEST: begin
        issue = 1'b1;
        tag = TAG_TEST;
        last = pass == 5'd21;
        if (!pass[0]) begin
          clear = pass == 5'd0;
          shift = pass != 5'd0;
          operand = 37'd1;
          digit = digit_of(square_w, 5'd8 - {1'b0, half});
        end else begin
          subtract = 1'b1;
          operand = var_m;
          digit = digit_of(square_a, 5'd10 - {1'b0, half});
        end
      end
      default: begin
      end
    endcase
  end

  mcor_select_multiplier u_multiplier (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (abort),
    .issue           (issue),
    .clear           (clear),
    .shift           (shift),
    .subtract        (subtract),
    .last            (last),
    .tag             (tag),
    .operand         (operand),
    .digit           (digit),
    .result          (result),
    .result_negative (result_negative),
    .result_zero     (result_zero),
    .result_valid    (result_valid),
    .result_tag      (result_tag)
  );

  assign result_positive = !result_negative && !result_zero;
  assign in_range = offset_x >= 8'sd0 && offset_x <= 8'sd48 && offset_y >= 8'sd0 && offset_y <= 8'sd48;
  assign eligible = in_range && num_positive && result_positive;

  // Step results
  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_tag)
        TAG_VARIANCE_T: begin
          var_t <= result[36:0];
        end
        TAG_NUMERATOR: begin
          num_a <= result[37:0];
          num_positive <= result_positive;
        end
        TAG_VARIANCE_M: begin
          var_m_a <= result[36:0];
        end
        // square_a is free after the last offset and keeps threshold varT
        TAG_SQUARE, TAG_SCALE: begin
          square_a <= result;
        end
        default: begin
        end
      endcase
    end
  end

  // Sequence
  logic   pass_end;
  logic   variance_m_done;
  state_t state_next;

  assign pass_end = issue && last;
  assign variance_m_done = result_valid && result_tag == TAG_VARIANCE_M;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = VARIANCE_T;
        end
      end
      VARIANCE_T: begin
        if (pass_end) begin
          state_next = WAIT_VARIANCE_T;
        end
      end
      WAIT_VARIANCE_T: begin
        if (result_valid && count_q == 4'd0) begin
          state_next = FINISH;
        end else if (result_valid) begin
          state_next = OFFSET_WAIT;
        end
      end
      OFFSET_WAIT: begin
        if (offset_valid) begin
          state_next = NUMERATOR;
        end
      end
      NUMERATOR: begin
        if (pass_end) begin
          state_next = VARIANCE_M;
        end
      end
      VARIANCE_M: begin
        if (pass_end) begin
          state_next = WAIT_VARIANCE_M;
        end
      end
      WAIT_VARIANCE_M: begin
        if (variance_m_done && eligible) begin
          state_next = SQUARE;
        end else if (variance_m_done) begin
          state_next = OFFSET_DONE;
        end
      end
      SQUARE: begin
        if (pass_end) begin
          state_next = WAIT_SQUARE;
        end
      end
      WAIT_SQUARE: begin
        if (result_valid && winner_valid) begin
          state_next = COMPARE;
        end else if (result_valid) begin
          state_next = REPLACE;
        end
      end
      COMPARE: begin
        if (pass_end) begin
          state_next = WAIT_COMPARE;
        end
      end
      // Replace only on a strictly better offset, so a tie keeps the earlier one
      WAIT_COMPARE: begin
        if (result_valid && result_positive) begin
          state_next = REPLACE;
        end else if (result_valid) begin
          state_next = OFFSET_DONE;
        end
      end
      REPLACE: begin
        state_next = OFFSET_DONE;
      end
      OFFSET_DONE: begin
        if (!offset_last) begin
          state_next = OFFSET_WAIT;
        end else if (winner_valid) begin
          state_next = SCALE;
        end else begin
          state_next = FINISH;
        end
      end
      SCALE: begin
        if (pass_end) begin
          state_next = WAIT_SCALE;
        end
      end
      WAIT_SCALE: begin
        if (result_valid) begin
          state_next = TEST;
        end
      end
      TEST: begin
        if (pass_end) begin
          state_next = WAIT_TEST;
        end
      end
      WAIT_TEST: begin
        if (result_valid) begin
          state_next = FINISH;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
    end else if (abort) begin
      state <= IDLE;
      pass <= '0;
    end else begin
      state <= state_next;
      pass <= state_next != state ? 5'd0 : issue ? pass + 5'd1 : pass;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      status <= NO_PEAK;
      winner_valid <= 1'b0;
    end else if (start) begin
      count_q <= count;
      status <= NO_PEAK;
      winner_valid <= 1'b0;
    end else begin
      if (state == REPLACE) begin
        winner_valid <= 1'b1;
      end
      if (state == OFFSET_DONE && offset_last && !winner_valid) begin
        status <= NO_FIT;
      end
      if (state == WAIT_TEST && result_valid) begin
        status <= result_negative ? WEAK : MATCH;
      end
    end
  end

  // Winner registers, cleared at start
  logic winner_clock;

  mcor_clock_gate u_winner_gate (
    .clk_in  (clk),
    .enable  (start || state == REPLACE),
    .scan_en (scan_en),
    .clk_out (winner_clock)
  );

  always_ff @(posedge winner_clock) begin
    num <= start ? '0 : num_a;
    var_m <= start ? '0 : var_m_a;
    square_w <= start ? '0 : square_a;
    winner_x <= start ? '0 : offset_x[5:0];
    winner_y <= start ? '0 : offset_y[5:0];
    winner_survivor <= start ? '0 : offset_survivor;
  end

  assign offset_ready = state == OFFSET_DONE;
  assign done = state == FINISH;
  assign busy = state != IDLE;

  // Interface rules
  assert property (@(posedge clk) !start || !busy);
  assert property (@(posedge clk) !offset_ready || offset_valid);

  // Result ranges
  assert property (@(posedge clk) !(result_valid && result_tag <= TAG_VARIANCE_M) || result[71:37] == {35{result_negative}});
  assert property (@(posedge clk) !(result_valid && result_tag == TAG_SQUARE) || !result_negative);

endmodule
