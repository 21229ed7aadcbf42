// MCOR packet parser

module mcor_parser (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Beats from the input FIFO
  input  logic          beat_valid,
  input  logic [63:0]   beat_data,
  input  logic          beat_last,
  output logic          beat_ready,
  input  logic          flush,

  // Buffer ownership
  input  logic [1:0]    sign_buffer_owned,
  input  logic          gray_owned,
  input  logic          template_register_owned,
  input  logic [1:0]    slot_owned,
  input  logic          job_queue_full,

  // Job events and descriptor
  output logic          job_create,
  output logic          job_sign_done,
  output logic          job_gray_claim,
  output logic          job_end,
  output logic          job_drop,
  output logic          job_buffer,
  output logic [7:0]    job_tag,
  output logic [10:0]   job_coarse_threshold,
  output logic [15:0]   job_fine_threshold,
  output logic [3:0]    job_count,
  output logic [15:0]   job_origin_x,
  output logic [15:0]   job_origin_y,
  output logic          job_slot,
  output logic [17:0]   job_sum_t,
  output logic [25:0]   job_sum_t2,

  // Sign macros S0 to S2, port 0
  output logic [2:0]    s_csb0,
  output logic [7:0]    s_addr0,
  output logic [31:0]   s0_din0,
  output logic [31:0]   s1_din0,
  output logic [31:0]   s2_din0,

  // Gray macros G0 to G3, port 0
  output logic [3:0]    g_csb0,
  output logic [8:0]    g_addr0,
  output logic [31:0]   g_even_din0,
  output logic [31:0]   g_odd_din0,

  // Template macros T0 and T1, port 0
  output logic [1:0]    t_csb0,
  output logic [7:0]    t_addr0,
  output logic [31:0]   t_din0,

  // Template sign register
  output logic [1023:0] template_sign,

  // Requests to the result unit
  output logic          error_valid,
  output logic [2:0]    error_code,
  output logic [7:0]    error_tag,
  output logic [7:0]    error_type,
  output logic [15:0]   error_beats,
  input  logic          error_take,
  output logic          readback_valid,
  output logic [7:0]    readback_tag,
  input  logic          readback_take
);

  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_TEMPLATE = 8'h02;
  localparam logic [7:0] TYPE_TILE = 8'h03;
  localparam logic [7:0] TYPE_READBACK = 8'h04;

  localparam logic [2:0] CODE_NONE = 3'd0;
  localparam logic [2:0] CODE_TYPE = 3'd1;
  localparam logic [2:0] CODE_LENGTH = 3'd2;
  localparam logic [2:0] CODE_RANGE = 3'd3;
  localparam logic [2:0] CODE_SETUP = 3'd4;

  // Header fields
  logic [7:0]  header_type;
  logic [7:0]  header_tag;
  logic [15:0] header_length;
  logic        header_config;
  logic        header_template;
  logic        header_tile;
  logic        header_readback;
  logic        header_known;
  logic [15:0] header_expected;
  logic        header_length_match;

  assign header_type = beat_data[63:56];
  assign header_tag = beat_data[55:48];
  assign header_length = beat_data[15:0];
  assign header_config = header_type == TYPE_CONFIG;
  assign header_template = header_type == TYPE_TEMPLATE;
  assign header_tile = header_type == TYPE_TILE;
  assign header_readback = header_type == TYPE_READBACK;
  assign header_known = header_config | header_template | header_tile | header_readback;

  always_comb begin
    header_expected = 16'd0;
    if (header_config)
      header_expected = 16'd2;
    if (header_template)
      header_expected = 16'd144;
    if (header_tile)
      header_expected = 16'd960;
  end

  assign header_length_match = header_known & (header_length == header_expected);

  // Packet state
  logic        in_packet;
  logic        packet_config;
  logic        packet_template;
  logic        packet_tile;
  logic        loading;
  logic [2:0]  packet_code;
  logic [7:0]  packet_type;
  logic [7:0]  packet_tag;
  logic [9:0]  final_index;
  logic [15:0] payload_count;
  logic [15:0] payload_next;
  logic        tile_buffer;
  logic        template_slot;
  logic        next_template_slot;

  assign payload_next = (payload_count == 16'hffff) ? payload_count : payload_count + 16'd1;

  // Committed CONFIG and current template
  logic        config_valid;
  logic [10:0] config_coarse_threshold;
  logic [15:0] config_fine_threshold;
  logic [3:0]  config_count;
  logic [15:0] config_origin_x;
  logic [15:0] config_origin_y;
  logic        template_valid;
  logic        current_slot;
  logic [17:0] current_sum_t;
  logic [25:0] current_sum_t2;

  // Staged first CONFIG beat
  logic [10:0] staged_coarse_threshold;
  logic [15:0] staged_fine_threshold;
  logic [3:0]  staged_count;

  logic        config_range_bad;

  assign config_range_bad = (beat_data[10:0] > 11'd1024) | (beat_data[35:32] == 4'd0) | (beat_data[35:32] > 4'd8);

  // Template sums pipeline state
  logic        sums_busy;

  // Positions inside the payload
  logic        at_final;
  logic        tlast_wrong;
  logic        packet_sound;
  logic [2:0]  end_code;
  logic        header_single_good;
  logic [2:0]  header_code;
  logic        header_setup;
  logic        tile_sign_beat;
  logic        tile_gray_beat;
  logic [9:0]  tile_gray_index;
  logic        template_sign_beat;
  logic        template_gray_beat;
  logic [6:0]  template_gray_index;

  assign at_final = payload_count == {6'd0, final_index};
  assign tlast_wrong = in_packet ? !at_final : !header_readback;
  assign packet_sound = (packet_code != CODE_TYPE) & (packet_code != CODE_LENGTH);
  assign end_code = (packet_sound & tlast_wrong) ? CODE_LENGTH : packet_code;
  assign header_setup = config_valid & template_valid;
  assign header_single_good = header_readback & header_length_match;

  always_comb begin
    header_code = CODE_NONE;
    if (!header_known)
      header_code = CODE_TYPE;
    else if (!header_length_match)
      header_code = CODE_LENGTH;
    else if (header_readback != beat_last)
      header_code = CODE_LENGTH;
    else if (header_tile & !header_setup)
      header_code = CODE_SETUP;
  end

  assign tile_sign_beat = payload_count < 16'd160;
  assign tile_gray_beat = !tile_sign_beat & (payload_count < 16'd960);
  assign tile_gray_index = payload_count[9:0] - 10'd160;
  assign template_sign_beat = payload_count < 16'd16;
  assign template_gray_beat = !template_sign_beat & (payload_count < 16'd144);
  assign template_gray_index = payload_count[6:0] - 7'd16;

  // Decide whether the beat can be taken
  logic template_second;
  logic wait_beat;
  logic take;

  always_comb begin
    wait_beat = 1'b0;
    if (!in_packet) begin
      // Hold every header until the template sums are committed, so that a
      // TILE right after a TEMPLATE binds the new sums.
      if (sums_busy)
        wait_beat = 1'b1;
      else if (beat_last & header_single_good)
        wait_beat = readback_valid;
      else if (beat_last)
        wait_beat = error_valid;
      else if (header_template & header_length_match)
        wait_beat = template_register_owned | slot_owned[next_template_slot];
      else if (header_tile & header_length_match & header_setup)
        wait_beat = job_queue_full | (&sign_buffer_owned);
    end else begin
      if (template_second)
        wait_beat = 1'b1;
      if (loading & packet_tile & (payload_count == 16'd160) & gray_owned)
        wait_beat = 1'b1;
      if (beat_last & (end_code != CODE_NONE) & error_valid)
        wait_beat = 1'b1;
    end
  end

  assign beat_ready = !flush & !wait_beat;
  assign take = beat_valid & beat_ready;

  // Track the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_config <= 1'b0;
      packet_template <= 1'b0;
      packet_tile <= 1'b0;
      loading <= 1'b0;
      packet_code <= CODE_NONE;
      packet_type <= 8'd0;
      packet_tag <= 8'd0;
      final_index <= 10'd0;
      payload_count <= 16'd0;
      tile_buffer <= 1'b0;
      template_slot <= 1'b0;
      next_template_slot <= 1'b0;
    end else if (flush) begin
      in_packet <= 1'b0;
      loading <= 1'b0;
    end else if (take & !in_packet) begin
      in_packet <= !beat_last;
      packet_config <= header_config;
      packet_template <= header_template;
      packet_tile <= header_tile;
      packet_code <= header_code;
      packet_type <= header_type;
      packet_tag <= header_tag;
      final_index <= header_expected[9:0] - 10'd1;
      payload_count <= 16'd0;
      loading <= (header_code == CODE_NONE) & (header_template | header_tile);
      if (header_tile)
        tile_buffer <= sign_buffer_owned[0];
      if ((header_code == CODE_NONE) & header_template) begin
        template_slot <= next_template_slot;
        next_template_slot <= !next_template_slot;
      end
    end else if (take) begin
      in_packet <= !beat_last;
      payload_count <= payload_next;
      if (beat_last | at_final)
        loading <= 1'b0;
      if (at_final & !beat_last & packet_sound)
        packet_code <= CODE_LENGTH;
      else if (packet_config & (payload_count == 16'd0) & config_range_bad & (packet_code == CODE_NONE))
        packet_code <= CODE_RANGE;
    end
  end

  // Stage and commit CONFIG
  always_ff @(posedge clk) begin
    if (take & in_packet & packet_config & (payload_count == 16'd0)) begin
      staged_coarse_threshold <= beat_data[10:0];
      staged_fine_threshold <= beat_data[31:16];
      staged_count <= beat_data[35:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_coarse_threshold <= 11'd0;
      config_fine_threshold <= 16'd0;
      config_count <= 4'd0;
      config_origin_x <= 16'd0;
      config_origin_y <= 16'd0;
    end else if (take & in_packet & packet_config & beat_last & (end_code == CODE_NONE)) begin
      config_valid <= 1'b1;
      config_coarse_threshold <= staged_coarse_threshold;
      config_fine_threshold <= staged_fine_threshold;
      config_count <= staged_count;
      config_origin_x <= beat_data[15:0];
      config_origin_y <= beat_data[31:16];
    end
  end

  // Report bad packets and READBACK requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_code <= CODE_NONE;
      error_tag <= 8'd0;
      error_type <= 8'd0;
      error_beats <= 16'd0;
    end else if (take & !in_packet & beat_last & !header_single_good) begin
      error_valid <= 1'b1;
      error_code <= header_code;
      error_tag <= header_tag;
      error_type <= header_type;
      error_beats <= 16'd0;
    end else if (take & in_packet & beat_last & (end_code != CODE_NONE)) begin
      error_valid <= 1'b1;
      error_code <= end_code;
      error_tag <= packet_tag;
      error_type <= packet_type;
      error_beats <= payload_next;
    end else if (error_take) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      readback_tag <= 8'd0;
    end else if (take & !in_packet & beat_last & header_single_good) begin
      readback_valid <= 1'b1;
      readback_tag <= header_tag;
    end else if (readback_take) begin
      readback_valid <= 1'b0;
    end
  end

  // Register the memory writes
  logic        sign_low_write;
  logic        sign_high_write;
  logic [7:0]  sign_address;
  logic        gray_even_write;
  logic        gray_odd_write;
  logic [8:0]  gray_address;
  logic        template_write;
  logic [7:0]  template_address;
  logic        pair_write;
  logic [3:0]  pair_index;
  logic [63:0] write_data;
  logic        tile_write;
  logic        template_load;

  assign tile_write = take & in_packet & loading & packet_tile;
  assign template_load = take & in_packet & loading & packet_template;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_low_write <= 1'b0;
      sign_high_write <= 1'b0;
      gray_even_write <= 1'b0;
      gray_odd_write <= 1'b0;
      template_write <= 1'b0;
      template_second <= 1'b0;
      pair_write <= 1'b0;
    end else begin
      sign_low_write <= tile_write & tile_sign_beat & !payload_count[0];
      sign_high_write <= tile_write & tile_sign_beat & payload_count[0];
      gray_even_write <= tile_write & tile_gray_beat & !tile_gray_index[0];
      gray_odd_write <= tile_write & tile_gray_beat & tile_gray_index[0];
      template_write <= (template_load & template_gray_beat) | template_second;
      template_second <= template_load & template_gray_beat;
      pair_write <= template_load & template_sign_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_write) begin
      sign_address <= {tile_buffer, payload_count[7:1]};
      gray_address <= tile_gray_index[9:1];
    end
    if (template_load) begin
      template_address <= {template_gray_index, 1'b0};
      pair_index <= payload_count[3:0];
    end else if (template_second) begin
      template_address[0] <= 1'b1;
    end
    if (tile_write | template_load)
      write_data <= beat_data;
  end

  assign s_csb0 = ~{sign_high_write, sign_low_write, sign_low_write};
  assign s_addr0 = sign_address;
  assign s0_din0 = write_data[31:0];
  assign s1_din0 = write_data[63:32];
  assign s2_din0 = {16'd0, write_data[15:0]};
  assign g_csb0 = ~{gray_odd_write, gray_odd_write, gray_even_write, gray_even_write};
  assign g_addr0 = gray_address;
  assign g_even_din0 = write_data[31:0];
  assign g_odd_din0 = write_data[63:32];
  assign t_csb0 = ~({template_slot, !template_slot} & {2{template_write}});
  assign t_addr0 = template_address;
  assign t_din0 = template_address[0] ? write_data[63:32] : write_data[31:0];

  // Template sign register, one clock gate per row pair
  for (genvar pair = 0; pair < 16; pair++) begin : g_sign_pair
    logic        pair_clock;
    logic [63:0] pair_rows;

    mcor_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (pair_write & (pair_index == 4'(pair))),
      .scan_en (scan_en),
      .clk_out (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      pair_rows <= write_data;
    end

    assign template_sign[64*pair +: 64] = pair_rows;
  end

  // Sum the template pixels over three stages
  logic [15:0] square [8];
  logic [10:0] pixel_sum;
  logic        square_valid;
  logic [18:0] square_sum;
  logic [10:0] pixel_total;
  logic        square_sum_valid;
  logic [17:0] sum_t;
  logic [25:0] sum_t2;
  logic        commit_pending;
  logic        template_first;

  assign template_first = template_write & !template_address[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_sum_valid <= 1'b0;
    end else begin
      square_valid <= template_first;
      square_sum_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (template_first) begin
      for (int i = 0; i < 8; i++)
        square[i] <= write_data[8*i +: 8] * write_data[8*i +: 8];
      pixel_sum <= 11'(write_data[7:0]) + 11'(write_data[15:8]) + 11'(write_data[23:16]) + 11'(write_data[31:24])
                 + 11'(write_data[39:32]) + 11'(write_data[47:40]) + 11'(write_data[55:48]) + 11'(write_data[63:56]);
    end
    if (square_valid) begin
      square_sum <= 19'(square[0]) + 19'(square[1]) + 19'(square[2]) + 19'(square[3])
                  + 19'(square[4]) + 19'(square[5]) + 19'(square[6]) + 19'(square[7]);
      pixel_total <= pixel_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_t <= 18'd0;
      sum_t2 <= 26'd0;
    end else if (take & !in_packet & header_template) begin
      sum_t <= 18'd0;
      sum_t2 <= 26'd0;
    end else if (square_sum_valid) begin
      sum_t <= sum_t + 18'(pixel_total);
      sum_t2 <= sum_t2 + 26'(square_sum);
    end
  end

  assign sums_busy = commit_pending | template_write | template_second | square_valid | square_sum_valid;

  // Commit the template once its sums are complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      template_valid <= 1'b0;
      current_slot <= 1'b0;
      current_sum_t <= 18'd0;
      current_sum_t2 <= 26'd0;
    end else if (take & !in_packet & header_template) begin
      template_valid <= 1'b0;
    end else if (template_load & beat_last & (end_code == CODE_NONE)) begin
      commit_pending <= 1'b1;
    end else if (commit_pending & !template_write & !square_valid & !square_sum_valid) begin
      commit_pending <= 1'b0;
      template_valid <= 1'b1;
      current_slot <= template_slot;
      current_sum_t <= sum_t;
      current_sum_t2 <= sum_t2;
    end
  end

  // Send job events in beat order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_create <= 1'b0;
      job_sign_done <= 1'b0;
      job_gray_claim <= 1'b0;
      job_end <= 1'b0;
      job_drop <= 1'b0;
    end else begin
      job_create <= take & !in_packet & header_tile & (header_code == CODE_NONE);
      job_sign_done <= tile_write & (payload_count == 16'd159) & !beat_last;
      job_gray_claim <= tile_write & (payload_count == 16'd160) & !beat_last;
      job_end <= tile_write & beat_last & (end_code == CODE_NONE);
      job_drop <= (tile_write & ((beat_last & (end_code != CODE_NONE)) | (at_final & !beat_last)))
                | (flush & loading & packet_tile);
    end
  end

  always_ff @(posedge clk) begin
    if (take & !in_packet & header_tile) begin
      job_buffer <= sign_buffer_owned[0];
      job_tag <= header_tag;
      job_coarse_threshold <= config_coarse_threshold;
      job_fine_threshold <= config_fine_threshold;
      job_count <= config_count;
      job_origin_x <= config_origin_x;
      job_origin_y <= config_origin_y;
      job_slot <= current_slot;
      job_sum_t <= current_sum_t;
      job_sum_t2 <= current_sum_t2;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !take || !flush);
  assert property (@(posedge clk) disable iff (!rst_n) !job_create || !sign_buffer_owned[job_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n) !pair_write || !template_register_owned);
  assert property (@(posedge clk) disable iff (!rst_n) !template_write || !slot_owned[template_slot]);

endmodule
