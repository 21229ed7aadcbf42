// MCOR coarse lane array

module mcor_coarse #(
  parameter int LANES = 48
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic          buffer,
  input  logic          abort,
  input  logic [1023:0] template_sign,
  output logic          s_csb1,
  output logic [7:0]    s_addr1,
  // Column 79 is never compared, because the last offset ends at column 78
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]   s_dout1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          pair_valid,
  output logic [5:0]    pair_x,
  output logic [5:0]    pair_y,
  output logic [10:0]   pair_score0,
  output logic [10:0]   pair_score1,
  output logic          pass_done,
  output logic          busy
);

  localparam int HALVES = 48 / LANES;
  localparam int WINDOW = LANES + 31;
  localparam int PAIRS = LANES / 2;
  localparam int INDEX_BITS = (PAIRS > 16) ? 5 : 4;
  localparam logic LAST_HALF = 1'(HALVES - 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(PAIRS - 1);

  // Step through offset rows, halves and template rows
  logic       issue_valid;
  logic [4:0] issue_row;
  logic       issue_half;
  logic [5:0] issue_offset;
  logic       read_buffer;
  logic [6:0] read_address;
  logic       issue_row_end;
  logic       issue_offset_end;
  logic       issue_last;

  assign issue_row_end = issue_row == 5'd31;
  assign issue_offset_end = issue_row_end & (issue_half == LAST_HALF);
  assign issue_last = issue_offset_end & (issue_offset == 6'd47);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_row <= 5'd0;
      issue_half <= 1'b0;
      issue_offset <= 6'd0;
      read_buffer <= 1'b0;
      read_address <= 7'd0;
    end else if (abort) begin
      issue_valid <= 1'b0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_row <= 5'd0;
      issue_half <= 1'b0;
      issue_offset <= 6'd0;
      read_buffer <= buffer;
      read_address <= 7'd0;
    end else if (issue_valid) begin
      issue_row <= issue_row + 5'd1;
      if (issue_last)
        issue_valid <= 1'b0;
      if (issue_offset_end) begin
        issue_half <= 1'b0;
        issue_offset <= issue_offset + 6'd1;
        read_address <= {1'b0, issue_offset} + 7'd1;
      end else if (issue_row_end) begin
        issue_half <= 1'b1;
        read_address <= {1'b0, issue_offset};
      end else begin
        read_address <= read_address + 7'd1;
      end
    end
  end

  assign s_csb1 = ~issue_valid;
  assign s_addr1 = {read_buffer, read_address};

  // Track the macro access cycle
  logic       access_valid;
  logic [4:0] access_row;
  logic       access_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_row <= 5'd0;
      access_half <= 1'b0;
    end else begin
      access_valid <= issue_valid & ~abort;
      access_row <= issue_row;
      access_half <= issue_half;
    end
  end

  // Carry the stage flags
  logic compare_valid;
  logic compare_first;
  logic compare_last;
  logic accumulate_valid;
  logic accumulate_first;
  logic accumulate_last;
  logic scores_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last <= 1'b0;
      scores_ready <= 1'b0;
    end else begin
      compare_valid <= access_valid & ~abort;
      compare_first <= access_row == 5'd0;
      compare_last <= access_row == 5'd31;
      accumulate_valid <= compare_valid & ~abort;
      accumulate_first <= compare_first;
      accumulate_last <= compare_last;
      scores_ready <= accumulate_valid & accumulate_last & ~abort;
    end
  end

  // Gate the window, template row and lanes
  logic lane_enable;
  logic lane_clock;

  assign lane_enable = access_valid | compare_valid | accumulate_valid;

  mcor_clock_gate u_lane_gate (
    .clk_in  (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .clk_out (lane_clock)
  );

  // Capture the tile row and select the template row
  // The read data arrive late in the cycle, so only the half select may stand between the pins and the window.
  logic [WINDOW-1:0] window;
  logic [31:0]       template_row;

  always_ff @(posedge lane_clock) begin
    window <= s_dout1[access_half * LANES +: WINDOW];
    template_row <= template_sign[access_row * 32 +: 32];
  end

  // Instantiate the lanes
  logic [10:0] lane_score [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mcor_lane u_lane (
      .clk          (lane_clock),
      .window       (window[lane +: 32]),
      .template_row (template_row),
      .first        (accumulate_first),
      .score        (lane_score[lane])
    );
  end

  // Hold finished scores in the drain bank
  logic                  drain_clock;
  logic [21:0]           drain_pair [PAIRS];
  logic                  drain_active;
  logic [INDEX_BITS-1:0] drain_index;
  logic [4:0]            drain_column;
  logic [5:0]            drain_row;

  mcor_clock_gate u_drain_gate (
    .clk_in  (clk),
    .enable  (scores_ready),
    .scan_en (scan_en),
    .clk_out (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    for (int i = 0; i < PAIRS; i++)
      drain_pair[i] <= {lane_score[2 * i + 1], lane_score[2 * i]};
  end

  // Send two scores a cycle in raster order
  always_ff @(posedge clk) begin
    pair_score0 <= drain_pair[drain_index][10:0];
    pair_score1 <= drain_pair[drain_index][21:11];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_index <= '0;
      drain_column <= 5'd0;
      drain_row <= 6'd0;
      pair_valid <= 1'b0;
      pair_x <= 6'd0;
      pair_y <= 6'd0;
    end else if (abort) begin
      drain_active <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= drain_active;
      if (start) begin
        drain_column <= 5'd0;
        drain_row <= 6'd0;
      end
      if (scores_ready) begin
        drain_active <= 1'b1;
        drain_index <= '0;
      end else if (drain_active) begin
        drain_index <= drain_index + 1'b1;
        if (drain_index == LAST_INDEX)
          drain_active <= 1'b0;
      end
      if (drain_active) begin
        pair_x <= {drain_column, 1'b0};
        pair_y <= drain_row;
        if (drain_column == 5'd23) begin
          drain_column <= 5'd0;
          drain_row <= drain_row + 6'd1;
        end else begin
          drain_column <= drain_column + 5'd1;
        end
      end
    end
  end

  // Report the end of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      busy <= 1'b0;
    end else if (abort) begin
      pass_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      pass_done <= pair_valid & (pair_x == 6'd46) & (pair_y == 6'd47);
      if (start)
        busy <= 1'b1;
      else if (pass_done)
        busy <= 1'b0;
    end
  end

  // A drain must end before the next row of scores is ready
  assert property (@(posedge clk) !(scores_ready & drain_active));

endmodule
