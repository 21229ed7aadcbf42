// MCOR fine correlation

module mcor_fine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [3:0]         count,
  input  logic [8*23-1:0]    survivors,
  input  logic               slot,
  input  logic               abort,
  output logic [3:0]         survivor_count_q,
  output logic [8*23-1:0]    survivors_q,
  output logic               g_read,
  output logic [3:0]         g_csb0,
  output logic [3:0]         g_csb1,
  output logic [8:0]         g_addr0,
  output logic [8:0]         g_addr1,
  input  logic [4*32-1:0]    g_dout0,
  input  logic [4*32-1:0]    g_dout1,
  output logic               t_read,
  output logic [1:0]         t_csb0,
  output logic [1:0]         t_csb1,
  output logic [7:0]         t_addr0,
  output logic [7:0]         t_addr1,
  input  logic [31:0]        t0_dout0,
  input  logic [31:0]        t0_dout1,
  input  logic [31:0]        t1_dout0,
  input  logic [31:0]        t1_dout1,
  output logic               offset_valid,
  input  logic               offset_ready,
  output logic signed [7:0]  offset_x,
  output logic signed [7:0]  offset_y,
  output logic [2:0]         offset_survivor,
  output logic [25:0]        sum_tm,
  output logic [25:0]        sum_m2,
  output logic [17:0]        sum_m,
  output logic               offset_last,
  output logic               gray_done,
  output logic               busy
);

  // Pipeline stages after the loop counters
  localparam int ADDRESS = 0;
  localparam int ROTATE = 2;
  localparam int ACCUMULATE = 5;
  localparam int HOLD = 6;
  localparam int STAGES = 7;

  typedef struct packed {
    logic [2:0] dx_select;
    logic       first_term;
    logic       last_term;
    logic       last_dy;
    logic       last_read;
    logic [2:0] survivor;
    logic [1:0] dy;
    logic [3:0] rotation;
  } step_t;

  // Survivor register
  logic [5:0] survivor_x [8];
  logic [5:0] survivor_y [8];

  always_ff @(posedge clk) begin
    if (start) begin
      survivors_q <= survivors;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_count_q <= '0;
    end else if (start) begin
      survivor_count_q <= count;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_survivor
    assign survivor_x[i] = survivors_q[23*i +: 6];
    assign survivor_y[i] = survivors_q[23*i+6 +: 6];
  end

  // Loop counters: survivor, dy, template row, block, dx
  logic       running;
  logic [2:0] survivor;
  logic [2:0] last_survivor;
  logic [1:0] dy;
  logic [4:0] row;
  logic       block;
  logic [1:0] dx;
  logic       template_slot;
  logic [5:0] centre_x;
  logic [5:0] centre_y;
  logic       dx_wrap;
  logic       block_wrap;
  logic       row_wrap;
  logic       dy_wrap;
  logic       job_wrap;

  assign dx_wrap = dx == 2'd2;
  assign block_wrap = dx_wrap && block;
  assign row_wrap = block_wrap && row == 5'd31;
  assign dy_wrap = row_wrap && dy == 2'd2;
  assign job_wrap = dy_wrap && survivor == last_survivor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      survivor <= '0;
      last_survivor <= '0;
      dy <= '0;
      row <= '0;
      block <= 1'b0;
      dx <= '0;
      template_slot <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      survivor <= '0;
      last_survivor <= count[2:0] - 3'd1;
      dy <= '0;
      row <= '0;
      block <= 1'b0;
      dx <= '0;
      template_slot <= slot;
    end else if (running) begin
      dx <= dx_wrap ? 2'd0 : dx + 2'd1;
      if (dx_wrap) begin
        block <= !block;
      end
      if (block_wrap) begin
        row <= row + 5'd1;
      end
      if (row_wrap) begin
        dy <= dy_wrap ? 2'd0 : dy + 2'd1;
      end
      if (dy_wrap) begin
        survivor <= survivor + 3'd1;
      end
      if (job_wrap) begin
        running <= 1'b0;
      end
    end
  end

  // Current survivor centre
  always_ff @(posedge clk) begin
    if (start) begin
      centre_x <= survivors[5:0];
      centre_y <= survivors[11:6];
    end else if (running && dy_wrap) begin
      centre_x <= survivor_x[survivor + 3'd1];
      centre_y <= survivor_y[survivor + 3'd1];
    end
  end

  // Template reads, two words a port over dx 0 and 1. Their addresses
  // leave straight from the counters, a cycle ahead of the gray addresses,
  // so that the whole block is captured when its dx 0 step is rotated.
  logic template_read;

  assign template_read = running && !dx_wrap;
  assign t_read = template_read;
  assign t_addr0 = {row, block, dx[0], 1'b0};
  assign t_addr1 = {row, block, dx[0], 1'b1};
  assign t_csb0 = template_read ? {!template_slot, template_slot} : 2'b11;
  assign t_csb1 = template_read ? {!template_slot, template_slot} : 2'b11;

  // Window position, nine-bit two's complement
  logic       gray_read;
  logic [8:0] map_row;
  logic [8:0] window_x;
  logic [8:0] word_block;
  logic [8:0] gray_address;
  logic [3:0] rotation;
  logic [3:0] port0_need;
  logic [3:0] port1_need;

  assign gray_read = running && !abort;
  assign map_row = {3'b000, centre_y} + {7'b0000000, dy} + {4'b0000, row} - 9'd1;
  assign window_x = {3'b000, centre_x} + {7'b0000000, dx} + {4'b0000, block, 4'b0000} - 9'd1;
  assign word_block = {{4{window_x[8]}}, window_x[8:4]};
  assign gray_address = {map_row[6:0], 2'b00} + map_row + word_block;
  assign rotation = window_x[3:0];

  // Read only the macros that hold window pixels
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      port0_need[m] = rotation <= 4'(4 * m + 3);
      port1_need[m] = rotation > 4'(4 * m);
    end
  end

  // Gray address registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_read <= 1'b0;
      g_csb0 <= 4'hf;
      g_csb1 <= 4'hf;
    end else begin
      g_read <= gray_read;
      g_csb0 <= gray_read ? ~port0_need : 4'hf;
      g_csb1 <= gray_read ? ~port1_need : 4'hf;
    end
  end

  always_ff @(posedge clk) begin
    g_addr0 <= gray_address;
    g_addr1 <= gray_address + 9'd1;
  end

  // Step tags along the pipeline
  step_t              step_count;
  step_t [STAGES-1:0] step;
  logic [STAGES-1:0]  stage_valid;

  always_comb begin
    step_count.dx_select = {dx == 2'd2, dx == 2'd1, dx == 2'd0};
    step_count.first_term = row == 5'd0 && !block;
    step_count.last_term = row == 5'd31 && block;
    step_count.last_dy = survivor == last_survivor && dy == 2'd2;
    step_count.last_read = job_wrap;
    step_count.survivor = survivor;
    step_count.dy = dy;
    step_count.rotation = rotation;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], running};
    end
  end

  always_ff @(posedge clk) begin
    step[0] <= step_count;
    for (int i = 1; i < STAGES; i++) begin
      step[i] <= step[i-1];
    end
  end

  // Release the gray tile in the cycle that the last read completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_done <= 1'b0;
    end else begin
      gray_done <= stage_valid[ADDRESS] && step[ADDRESS].last_read && !abort;
    end
  end

  // Capture registers at the macro pins
  logic [255:0] gray_capture;
  logic [63:0]  template_capture;
  logic [63:0]  template_previous;

  always_ff @(posedge clk) begin
    gray_capture <= {g_dout1, g_dout0};
    template_capture <= template_slot ? {t1_dout1, t1_dout0} : {t0_dout1, t0_dout0};
    template_previous <= template_capture;
  end

  // Rotate window, assemble template block
  logic [127:0] window;
  logic [127:0] template_block;

  always_ff @(posedge clk) begin
    window <= 128'(gray_capture >> {step[ROTATE].rotation, 3'b000});
    if (stage_valid[ROTATE] && step[ROTATE].dx_select == 3'b001) begin
      template_block <= {template_capture, template_previous};
    end
  end

  // Square from the folded partial products
  function automatic logic [15:0] square(input logic [7:0] value);
    logic [15:0] total;
    logic [15:0] partial;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      partial = (16'(value >> (i + 1)) << (2 * i + 2)) | (16'd1 << (2 * i));
      total = total + (partial & {16{value[i]}});
    end
    return total;
  endfunction

  // Multiply and square
  logic [15:0] product [16];
  logic [15:0] pixel_square [16];
  logic [10:0] pixel_sum [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      product[i] <= {8'd0, template_block[8*i +: 8]} * {8'd0, window[8*i +: 8]};
      pixel_square[i] <= square(window[8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      logic [10:0] total;
      total = '0;
      for (int i = 0; i < 8; i++) begin
        total = total + {3'd0, window[64*half+8*i +: 8]};
      end
      pixel_sum[half] <= total;
    end
  end

  // Sum groups of eight
  logic [18:0] product_sum [2];
  logic [18:0] square_sum [2];
  logic [11:0] pixel_total;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      logic [18:0] products;
      logic [18:0] squares;
      products = '0;
      squares = '0;
      for (int i = 0; i < 8; i++) begin
        products = products + {3'd0, product[8*half+i]};
        squares = squares + {3'd0, pixel_square[8*half+i]};
      end
      product_sum[half] <= products;
      square_sum[half] <= squares;
    end
    pixel_total <= {1'b0, pixel_sum[0]} + {1'b0, pixel_sum[1]};
  end

  // Accumulate into the set of this dx
  logic [25:0] accumulator_tm [3];
  logic [25:0] accumulator_m2 [3];
  logic [17:0] accumulator_m [3];
  logic [25:0] base_tm;
  logic [25:0] base_m2;
  logic [17:0] base_m;
  logic [25:0] next_tm;
  logic [25:0] next_m2;
  logic [17:0] next_m;
  logic [2:0]  accumulator_load;
  logic [2:0]  accumulator_clock;
  logic [2:0]  base_select;

  assign base_select = step[ACCUMULATE].dx_select & {3{!step[ACCUMULATE].first_term}};

  always_comb begin
    base_tm = '0;
    base_m2 = '0;
    base_m = '0;
    for (int e = 0; e < 3; e++) begin
      base_tm = base_tm | (accumulator_tm[e] & {26{base_select[e]}});
      base_m2 = base_m2 | (accumulator_m2[e] & {26{base_select[e]}});
      base_m = base_m | (accumulator_m[e] & {18{base_select[e]}});
    end
  end

  assign next_tm = base_tm + {7'd0, product_sum[0]} + {7'd0, product_sum[1]};
  assign next_m2 = base_m2 + {7'd0, square_sum[0]} + {7'd0, square_sum[1]};
  assign next_m = base_m + {6'd0, pixel_total};

  assign accumulator_load = step[ACCUMULATE].dx_select & {3{stage_valid[ACCUMULATE]}};

  for (genvar e = 0; e < 3; e++) begin : g_accumulator
    mcor_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (accumulator_load[e]),
      .scan_en (scan_en),
      .clk_out (accumulator_clock[e])
    );

    logic [25:0] tm;
    logic [25:0] m2;
    logic [17:0] m;

    always_ff @(posedge accumulator_clock[e]) begin
      tm <= next_tm;
      m2 <= next_m2;
      m <= next_m;
    end

    assign accumulator_tm[e] = tm;
    assign accumulator_m2[e] = m2;
    assign accumulator_m[e] = m;
  end

  // Copy each finished set for select, because the set restarts with the
  // next dy three cycles later
  logic [25:0]       hold_tm [3];
  logic [25:0]       hold_m2 [3];
  logic [17:0]       hold_m [3];
  logic signed [7:0] hold_x [3];
  logic signed [7:0] hold_y [3];
  logic [2:0]        hold_survivor [3];
  logic [2:0]        hold_last;
  logic [2:0]        hold_load;
  logic [2:0]        hold_valid;
  logic [2:0]        hold_clock;
  logic [1:0]        out_index;
  logic              taken;
  logic [2:0]        finished_survivor;
  logic              finished_last;
  logic [7:0]        finished_x;
  logic [7:0]        finished_y;

  assign finished_survivor = step[HOLD].survivor;
  assign finished_last = step[HOLD].last_dy;
  assign finished_x = {2'b00, survivor_x[finished_survivor]} - 8'd1;
  assign finished_y = {2'b00, survivor_y[finished_survivor]} + {6'd0, step[HOLD].dy} - 8'd1;

  assign hold_load = step[HOLD].dx_select & {3{stage_valid[HOLD] && step[HOLD].last_term}};

  for (genvar e = 0; e < 3; e++) begin : g_hold
    mcor_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (hold_load[e]),
      .scan_en (scan_en),
      .clk_out (hold_clock[e])
    );

    logic [25:0] tm;
    logic [25:0] m2;
    logic [17:0] m;
    logic [7:0]  x;
    logic [7:0]  y;
    logic [2:0]  survivor_index;
    logic        last;

    always_ff @(posedge hold_clock[e]) begin
      tm <= accumulator_tm[e];
      m2 <= accumulator_m2[e];
      m <= accumulator_m[e];
      x <= finished_x + 8'(e);
      y <= finished_y;
      survivor_index <= finished_survivor;
      last <= finished_last && e == 2;
    end

    assign hold_tm[e] = tm;
    assign hold_m2[e] = m2;
    assign hold_m[e] = m;
    assign hold_x[e] = x;
    assign hold_y[e] = y;
    assign hold_survivor[e] = survivor_index;
    assign hold_last[e] = last;

    // Select must take every offset before its set finishes again
    assert property (@(posedge clk) !hold_load[e] || !hold_valid[e]);
  end

  assign taken = offset_valid && offset_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      out_index <= '0;
    end else if (abort || start) begin
      hold_valid <= '0;
      out_index <= '0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (hold_load[e]) begin
          hold_valid[e] <= 1'b1;
        end else if (taken && out_index == 2'(e)) begin
          hold_valid[e] <= 1'b0;
        end
      end
      if (taken) begin
        out_index <= out_index == 2'd2 ? 2'd0 : out_index + 2'd1;
      end
    end
  end

  // Offset outputs
  always_comb begin
    offset_valid = 1'b0;
    offset_x = hold_x[0];
    offset_y = hold_y[0];
    offset_survivor = hold_survivor[0];
    sum_tm = hold_tm[0];
    sum_m2 = hold_m2[0];
    sum_m = hold_m[0];
    offset_last = hold_last[0];
    for (int e = 0; e < 3; e++) begin
      if (out_index == 2'(e)) begin
        offset_valid = hold_valid[e];
        offset_x = hold_x[e];
        offset_y = hold_y[e];
        offset_survivor = hold_survivor[e];
        sum_tm = hold_tm[e];
        sum_m2 = hold_m2[e];
        sum_m = hold_m[e];
        offset_last = hold_last[e];
      end
    end
  end

  assign busy = running || |stage_valid || |hold_valid;

  // Interface rules
  assert property (@(posedge clk) !start || !busy);
  assert property (@(posedge clk) !start || (count != 4'd0 && count <= 4'd8));

endmodule
