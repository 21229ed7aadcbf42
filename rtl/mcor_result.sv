// MCOR result packets and records

module mcor_result (
  input  logic               clk,
  input  logic               rst_n,

  // Finished job
  input  logic               match_start,
  output logic               match_done,
  input  logic [7:0]         match_tag,
  input  logic [15:0]        match_origin_x,
  input  logic [15:0]        match_origin_y,
  input  logic [3:0]         match_count,
  input  logic [1:0]         status,
  input  logic [5:0]         winner_x,
  input  logic [5:0]         winner_y,
  input  logic [2:0]         winner_survivor,
  input  logic signed [37:0] num,
  input  logic [36:0]        var_m,
  input  logic [36:0]        var_t,
  input  logic [8*23-1:0]    survivors,

  // Requests from the parser
  input  logic               error_valid,
  input  logic [2:0]         error_code,
  input  logic [7:0]         error_tag,
  input  logic [7:0]         error_type,
  input  logic [15:0]        error_beats,
  output logic               error_take,
  input  logic               readback_valid,
  input  logic [7:0]         readback_tag,
  output logic               readback_take,

  // Record macro R
  output logic               r_csb0,
  output logic               r_web0,
  output logic [7:0]         r_addr0,
  output logic [31:0]        r_din0,
  output logic               r_csb1,
  output logic [7:0]         r_addr1,
  input  logic [31:0]        r_dout1,

  // Result stream
  output logic [31:0]        m_res_tdata,
  output logic               m_res_tvalid,
  output logic               m_res_tlast,
  input  logic               m_res_tready
);

  typedef enum logic [2:0] {
    IDLE,
    MATCH,
    ERROR,
    LOOKUP,
    PICK,
    READBACK
  } session_t;

  localparam int DEPTH = 4;

  session_t    session;
  logic [4:0]  word_index;
  logic        match_pending;
  logic [2:0]  packet_code;
  logic [7:0]  packet_tag;
  logic [7:0]  packet_type;
  logic [15:0] packet_beats;

  // Record tags, slots written in order
  logic       tag_valid [8];
  logic [7:0] tag_value [8];
  logic [2:0] slot_pointer;
  logic [7:0] hit;
  logic       found;
  logic [2:0] found_slot;

  // Word queue in front of the output register
  logic [32:0] queue [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        push;
  logic [32:0] push_word;
  logic        pop;
  logic        load;

  // Record reads in flight
  logic        read_pending;
  logic        read_last;
  logic        pending_last;
  logic        capture_valid;
  logic        capture_last;
  logic [31:0] capture_data;
  logic [2:0]  in_flight;
  logic        space;
  logic        drained;

  assign in_flight = 3'(!r_csb1) + 3'(read_pending) + 3'(capture_valid);
  assign space = (queue_count + in_flight) < 3'(DEPTH);
  // A packet ends only when its last word has left the port, so a READBACK
  // that follows a MATCH on the port always finds that MATCH's record.
  assign drained = (queue_count == 3'd0) & (in_flight == 3'd0) & !m_res_tvalid;

  // Build the MATCH and record words
  logic        has_winner;
  logic [5:0]  offset_x;
  logic [5:0]  offset_y;
  logic [10:0] winner_score;
  logic [15:0] map_x;
  logic [15:0] map_y;
  logic [2:0]  survivor_index;
  logic [22:0] survivor_entry;
  logic [31:0] match_word;

  assign has_winner = !status[1];
  assign offset_x = has_winner ? winner_x : 6'd0;
  assign offset_y = has_winner ? winner_y : 6'd0;
  assign winner_score = has_winner ? survivors[23*winner_survivor + 12 +: 11] : 11'd0;
  assign map_x = match_origin_x + 16'(offset_x);
  assign map_y = match_origin_y + 16'(offset_y);
  assign survivor_index = 3'(word_index - 5'd9);
  assign survivor_entry = survivors[23*survivor_index +: 23];

  always_comb begin
    match_word = 32'd0;
    case (word_index)
      5'd0: match_word = {4'd1, 2'd0, status, match_tag, 8'd0, 8'd8};
      5'd1: match_word = {map_y, map_x};
      5'd2: match_word = {2'd0, offset_y, 2'd0, offset_x, match_count, 1'b0, winner_score};
      5'd3: match_word = has_winner ? num[31:0] : 32'd0;
      5'd4: match_word = has_winner ? {{26{num[37]}}, num[37:32]} : 32'd0;
      5'd5: match_word = has_winner ? var_m[31:0] : 32'd0;
      5'd6: match_word = has_winner ? {27'd0, var_m[36:32]} : 32'd0;
      5'd7: match_word = var_t[31:0];
      5'd8: match_word = {27'd0, var_t[36:32]};
      default: begin
        if ({1'b0, survivor_index} < match_count)
          match_word = {2'b10, survivor_entry[11:6], 2'd0, survivor_entry[5:0], 5'd0, survivor_entry[22:12]};
      end
    endcase
  end

  // Pick the request at a packet start
  logic start_match;
  logic start_error;
  logic start_readback;

  assign start_match = (session == IDLE) & match_pending;
  assign start_error = (session == IDLE) & !match_pending & error_valid;
  assign start_readback = (session == IDLE) & !match_pending & !error_valid & readback_valid;
  assign error_take = start_error;
  assign readback_take = start_readback;

  // Issue words and record accesses
  logic match_push;
  logic match_write;
  logic error_push;
  logic header_push;
  logic read_issue;

  assign match_push = (session == MATCH) & (word_index <= 5'd8) & space;
  assign match_write = (session == MATCH) & ((word_index <= 5'd8) ? space : (word_index <= 5'd16));
  assign error_push = (session == ERROR) & (word_index <= 5'd1) & space;
  assign header_push = (session == READBACK) & (word_index == 5'd0) & space;
  assign read_issue = (session == READBACK) & found & (word_index != 5'd0) & (word_index <= 5'd16) & space;

  always_comb begin
    push = 1'b1;
    push_word = {capture_last, capture_data};
    if (match_push)
      push_word = {word_index == 5'd8, match_word};
    else if (error_push & (word_index == 5'd0))
      push_word = {1'b0, 4'd3, 1'b0, packet_code, packet_tag, 8'd0, 8'd1};
    else if (error_push)
      push_word = {1'b1, packet_beats, 8'd0, packet_type};
    else if (header_push)
      push_word = {!found, 4'd2, 3'd0, !found, packet_tag, 8'd0, found ? 8'd16 : 8'd0};
    else
      push = capture_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session <= IDLE;
      word_index <= 5'd0;
      match_pending <= 1'b0;
      match_done <= 1'b0;
      slot_pointer <= 3'd0;
      found <= 1'b0;
      found_slot <= 3'd0;
      hit <= 8'd0;
      for (int k = 0; k < 8; k++)
        tag_valid[k] <= 1'b0;
    end else begin
      match_done <= 1'b0;
      if (match_start)
        match_pending <= 1'b1;

      case (session)
        IDLE: begin
          word_index <= 5'd0;
          if (start_match) begin
            session <= MATCH;
            match_pending <= 1'b0;
            tag_valid[slot_pointer] <= 1'b0;
          end else if (start_error) begin
            session <= ERROR;
          end else if (start_readback) begin
            session <= LOOKUP;
          end
        end

        MATCH: begin
          if (match_write)
            word_index <= word_index + 5'd1;
          if ((word_index == 5'd17) & drained) begin
            session <= IDLE;
            tag_valid[slot_pointer] <= 1'b1;
            tag_value[slot_pointer] <= match_tag;
            slot_pointer <= slot_pointer + 3'd1;
            match_done <= 1'b1;
          end
        end

        ERROR: begin
          if (error_push)
            word_index <= word_index + 5'd1;
          if ((word_index == 5'd2) & drained)
            session <= IDLE;
        end

        LOOKUP: begin
          for (int k = 0; k < 8; k++)
            hit[k] <= tag_valid[k] & (tag_value[k] == packet_tag);
          session <= PICK;
        end

        PICK: begin
          found <= |hit;
          for (int k = 0; k < 8; k++) begin
            if (hit[3'(slot_pointer + 3'(k))])
              found_slot <= slot_pointer + 3'(k);
          end
          session <= READBACK;
        end

        READBACK: begin
          if (header_push | read_issue)
            word_index <= word_index + 5'd1;
          if (((word_index == 5'd17) | ((word_index == 5'd1) & !found)) & drained)
            session <= IDLE;
        end

        default: session <= IDLE;
      endcase
    end
  end

  // Hold the request fields for the packet
  always_ff @(posedge clk) begin
    if (start_error) begin
      packet_code <= error_code;
      packet_tag <= error_tag;
      packet_type <= error_type;
      packet_beats <= error_beats;
    end
    if (start_readback)
      packet_tag <= readback_tag;
  end

  // Write the record on port 0
  assign r_web0 = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r_csb0 <= 1'b1;
    else
      r_csb0 <= !match_write;
  end

  always_ff @(posedge clk) begin
    if (match_write) begin
      r_addr0 <= {slot_pointer, word_index};
      r_din0 <= match_word;
    end
  end

  // Read the record on port 1 and capture it at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_csb1 <= 1'b1;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      r_csb1 <= !read_issue;
      read_pending <= !r_csb1;
      capture_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      r_addr1 <= {found_slot, word_index};
      read_last <= word_index == 5'd16;
    end
    pending_last <= read_last;
    if (read_pending) begin
      capture_data <= r_dout1;
      capture_last <= pending_last;
    end
  end

  // Queue the words
  assign load = !m_res_tvalid | m_res_tready;
  assign pop = load & (queue_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_write] <= push_word;
  end

  // Drive the result port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
      m_res_tlast <= 1'b0;
    end else if (load) begin
      m_res_tvalid <= queue_count != 3'd0;
      m_res_tlast <= (queue_count != 3'd0) & queue[queue_read][32];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      m_res_tdata <= queue[queue_read][31:0];
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(!r_csb0 & !r_csb1));
  assert property (@(posedge clk) disable iff (!rst_n) !(start_match | start_error | start_readback) || drained);
  assert property (@(posedge clk) disable iff (!rst_n) !push || (queue_count < 3'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !push || (session != IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) !match_start || (!match_pending & (session != MATCH)));

endmodule
