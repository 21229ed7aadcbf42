// MCOR peak list

module mcor_peak (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [10:0]      threshold,
  input  logic             pair_valid,
  input  logic [5:0]       pair_x,
  input  logic [5:0]       pair_y,
  input  logic [10:0]      pair_score0,
  input  logic [10:0]      pair_score1,
  input  logic             pass_done,
  output logic             list_done,
  output logic [3:0]       list_count,
  output logic [8*23-1:0]  list,
  input  logic             take,
  output logic             busy
);

  localparam int TOP = 0;
  localparam int MIDDLE = 1;
  localparam int BOTTOM = 2;

  // Sequence the pair, right-edge and flush steps
  logic       extra_pending;
  logic       extra_final;
  logic       flush_active;
  logic [4:0] flush_column;
  logic       flush_step;
  logic       row_step;
  logic       step;
  logic       row_end;

  // The right-edge step takes the cycle after column 46, so the source must leave that cycle free.
  assign flush_step = flush_active & ~extra_pending;
  assign row_step = pair_valid | flush_step;
  assign step = row_step | extra_pending;
  assign row_end = pair_valid ? (pair_x == 6'd46) : (flush_step & (flush_column == 5'd23));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_pending <= 1'b0;
      extra_final <= 1'b0;
      flush_active <= 1'b0;
      flush_column <= 5'd0;
    end else if (clear | take) begin
      extra_pending <= 1'b0;
      extra_final <= 1'b0;
      flush_active <= 1'b0;
      flush_column <= 5'd0;
    end else begin
      extra_pending <= row_end;
      extra_final <= flush_step & (flush_column == 5'd23);
      if (pass_done) begin
        flush_active <= 1'b1;
        flush_column <= 5'd0;
      end else if (flush_step) begin
        flush_column <= flush_column + 5'd1;
        if (flush_column == 5'd23)
          flush_active <= 1'b0;
      end
    end
  end

  // Shift pairs through both row buffers
  // Entries 0 to 23 hold the row above the incoming pair and entries 24 to 47 the row above that.
  logic        row_clock;
  logic [21:0] row_buffer [48];

  mcor_clock_gate u_row_gate (
    .clk_in  (clk),
    .enable  (row_step),
    .scan_en (scan_en),
    .clk_out (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_buffer[0] <= {pair_score1, pair_score0};
    for (int i = 1; i < 48; i++)
      row_buffer[i] <= row_buffer[i - 1];
  end

  // Shift the window by one column pair
  // The centre pair is decided against the left column and the first column of the right pair.
  logic        window_clock;
  logic [10:0] left [3];
  logic [10:0] centre [2][3];
  logic [10:0] right [2][3];
  logic [4:0]  centre_column;
  logic [5:0]  centre_row;
  logic [4:0]  right_column;
  logic [5:0]  right_row;

  mcor_clock_gate u_window_gate (
    .clk_in  (clk),
    .enable  (step),
    .scan_en (scan_en),
    .clk_out (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int row = 0; row < 3; row++) begin
      left[row] <= centre[1][row];
      centre[0][row] <= right[0][row];
      centre[1][row] <= right[1][row];
    end
    right[0][TOP] <= row_buffer[47][10:0];
    right[1][TOP] <= row_buffer[47][21:11];
    right[0][MIDDLE] <= row_buffer[23][10:0];
    right[1][MIDDLE] <= row_buffer[23][21:11];
    right[0][BOTTOM] <= pair_score0;
    right[1][BOTTOM] <= pair_score1;
    centre_column <= right_column;
    centre_row <= right_row;
    right_column <= pair_valid ? pair_x[5:1] : flush_column;
    right_row <= pair_valid ? pair_y - 6'd1 : 6'd47;
  end

  // Mark the rows of each column pair that lie inside the grid
  logic [2:0] incoming_present;
  logic [2:0] left_present;
  logic [2:0] centre_present;
  logic [2:0] right_present;

  assign incoming_present[TOP] = (pair_valid & (pair_y > 6'd1)) | flush_step;
  assign incoming_present[MIDDLE] = (pair_valid & (pair_y != 6'd0)) | flush_step;
  assign incoming_present[BOTTOM] = pair_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_present <= 3'd0;
      centre_present <= 3'd0;
      right_present <= 3'd0;
    end else if (clear | take) begin
      left_present <= 3'd0;
      centre_present <= 3'd0;
      right_present <= 3'd0;
    end else if (step) begin
      left_present <= centre_present;
      centre_present <= right_present;
      right_present <= incoming_present;
    end
  end

  // Decide both centre offsets
  // An earlier neighbour must be beaten on score, a later one may tie.
  function automatic logic beats_earlier(input logic [10:0] score, input logic [10:0] other, input logic present);
    return !present || score > other;
  endfunction

  function automatic logic beats_later(input logic [10:0] score, input logic [10:0] other, input logic present);
    return !present || score >= other;
  endfunction

  logic [10:0] centre_score [2];
  logic [1:0]  centre_peak;

  assign centre_score[0] = centre[0][MIDDLE];
  assign centre_score[1] = centre[1][MIDDLE];

  assign centre_peak[0] = centre_present[MIDDLE]
                        & (centre_score[0] >= threshold)
                        & beats_earlier(centre_score[0], left[TOP], left_present[TOP])
                        & beats_earlier(centre_score[0], centre[0][TOP], centre_present[TOP])
                        & beats_earlier(centre_score[0], centre[1][TOP], centre_present[TOP])
                        & beats_earlier(centre_score[0], left[MIDDLE], left_present[MIDDLE])
                        & (centre_score[0] >= centre_score[1])
                        & beats_later(centre_score[0], left[BOTTOM], left_present[BOTTOM])
                        & beats_later(centre_score[0], centre[0][BOTTOM], centre_present[BOTTOM])
                        & beats_later(centre_score[0], centre[1][BOTTOM], centre_present[BOTTOM]);

  assign centre_peak[1] = centre_present[MIDDLE]
                        & (centre_score[1] >= threshold)
                        & beats_earlier(centre_score[1], centre[0][TOP], centre_present[TOP])
                        & beats_earlier(centre_score[1], centre[1][TOP], centre_present[TOP])
                        & beats_earlier(centre_score[1], right[0][TOP], right_present[TOP])
                        & (centre_score[1] > centre_score[0])
                        & beats_later(centre_score[1], right[0][MIDDLE], right_present[MIDDLE])
                        & beats_later(centre_score[1], centre[0][BOTTOM], centre_present[BOTTOM])
                        & beats_later(centre_score[1], centre[1][BOTTOM], centre_present[BOTTOM])
                        & beats_later(centre_score[1], right[0][BOTTOM], right_present[BOTTOM]);

  // Register the decided peak
  // Neighbouring offsets are never both peaks, so one step yields at most one entry.
  logic        decide_valid;
  logic        decide_final;
  logic        candidate_valid;
  logic        candidate_final;
  logic [22:0] candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_final <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_final <= 1'b0;
    end else if (clear | take) begin
      decide_valid <= 1'b0;
      decide_final <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_final <= 1'b0;
    end else begin
      decide_valid <= step;
      decide_final <= extra_pending & extra_final;
      candidate_valid <= decide_valid & (|centre_peak);
      candidate_final <= decide_final;
    end
  end

  always_ff @(posedge clk) begin
    candidate[22:12] <= centre_peak[1] ? centre_score[1] : centre_score[0];
    candidate[11:6] <= centre_row;
    candidate[5:0] <= {centre_column, centre_peak[1]};
  end

  // Compare the candidate with every entry
  logic [22:0] entry [8];
  logic [7:0]  beaten;

  for (genvar slot = 0; slot < 8; slot++) begin : compare
    assign beaten[slot] = (list_count <= 4'(slot)) | (candidate[22:12] > entry[slot][22:12]);
  end

  // Shift the beaten entries down and insert
  logic list_clock;

  mcor_clock_gate u_list_gate (
    .clk_in  (clk),
    .enable  (candidate_valid),
    .scan_en (scan_en),
    .clk_out (list_clock)
  );

  always_ff @(posedge list_clock) begin
    if (beaten[0])
      entry[0] <= candidate;
    for (int slot = 1; slot < 8; slot++) begin
      if (beaten[slot - 1])
        entry[slot] <= entry[slot - 1];
      else if (beaten[slot])
        entry[slot] <= candidate;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : outputs
    assign list[23 * slot +: 23] = entry[slot];
  end

  // Count entries and report the list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= 4'd0;
      list_done <= 1'b0;
      busy <= 1'b0;
    end else if (clear) begin
      list_count <= 4'd0;
      list_done <= 1'b0;
      busy <= 1'b1;
    end else if (take) begin
      list_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (candidate_valid & (list_count != 4'd8))
        list_count <= list_count + 4'd1;
      if (candidate_final)
        list_done <= 1'b1;
    end
  end

  // Check interface and decision invariants
  assert property (@(posedge clk) !(pair_valid & pair_x[0]));
  assert property (@(posedge clk) !(pair_valid & (extra_pending | flush_active | pass_done)));
  assert property (@(posedge clk) !(centre_peak[0] & centre_peak[1]));

endmodule
