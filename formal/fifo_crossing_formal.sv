// MCOR input FIFO crossing proof harness

module fifo_crossing_formal;

  // Free clock edges, each a single step. Every fab cycle holds a core edge,
  // in the step of its own edge or later, as 78 MHz against 50 MHz does.
  (* anyseq *) reg fab_edge;
  (* anyseq *) reg core_edge;
  wire clk_fab  = fab_edge;
  wire clk_core = core_edge;
  reg [1:0] core_rises = 2'd0;
  reg started = 1'b0;

  always @($global_clock) begin
    if (fab_edge) begin
      core_rises <= 2'd0;
      started    <= 1'b1;
    end else if (core_edge && core_rises != 2'd3) begin
      core_rises <= core_rises + 2'd1;
    end
  end

  always @* begin
    if (fab_edge && started) assume (core_rises != 2'd0 || core_edge);
  end

  // hold both resets low at start and every reset for four fab edges
  (* anyseq *) reg rst_fab_next;
  (* anyseq *) reg rst_core_next;
  reg rst_fab_n = 1'b0;
  reg rst_core_n = 1'b0;
  reg [2:0] fab_low_edges = 3'd0;
  reg [2:0] core_low_edges = 3'd0;

  always @($global_clock) begin
    rst_fab_n  <= rst_fab_next;
    rst_core_n <= rst_core_next;
    if (rst_fab_n) fab_low_edges <= 3'd0;
    else if (fab_edge && fab_low_edges != 3'd7) fab_low_edges <= fab_low_edges + 3'd1;
    if (rst_core_n) core_low_edges <= 3'd0;
    else if (fab_edge && core_low_edges != 3'd7) core_low_edges <= core_low_edges + 3'd1;
  end

  always @* begin
    if (!rst_fab_n && fab_low_edges < 3'd4) assume (!rst_fab_next);
    if (!rst_core_n && core_low_edges < 3'd4) assume (!rst_core_next);
    // keep reset edges off clock edges, as recovery margins do in silicon
    if (rst_fab_next != rst_fab_n || rst_core_next != rst_core_n) assume (!fab_edge && !core_edge);
    else assume (fab_edge || core_edge);
  end

  // Drive a stream source that marks two beats. Beat A is picked freely
  // among the beats offered, and beat B is the next beat transferred after
  // A. Checking any such pair stands for every pair of consecutive beats.
  (* anyseq *) reg offer;
  (* anyseq *) reg offer_last;
  (* anyseq *) reg pick;
  (* anyseq *) reg reset_source;
  reg        offered = 1'b0;
  reg        s_axis_tlast = 1'b0;
  reg        source_in_packet = 1'b0;
  reg        source_reset = 1'b0;
  reg        mark_a = 1'b0;
  reg        a_sent = 1'b0;
  reg        b_due = 1'b0;
  wire       s_axis_tready;
  wire       s_axis_tvalid = offered && !source_reset;
  wire       take = fab_edge && s_axis_tvalid && s_axis_tready;
  wire       load = fab_edge && !source_reset && (!s_axis_tvalid || s_axis_tready);
  wire       fab_falls = rst_fab_n && !rst_fab_next;
  wire [63:0] s_axis_tdata = {61'd0, !source_in_packet, b_due, mark_a};

  // The source may reset in the step where rst_fab_n falls, in any later
  // step of the reset, or not at all, and then keeps its beat offered until
  // it is transferred. It starts a new packet at every fab reset.
  always @($global_clock) begin
    source_reset <= !rst_fab_next && (source_reset || reset_source);
    if (source_reset) begin
      offered <= 1'b0;
      mark_a  <= 1'b0;
    end else if (load) begin
      offered      <= offer;
      s_axis_tlast <= offer_last;
      mark_a       <= offer && pick && !a_sent && !(take && mark_a);
    end
    if (fab_falls) source_in_packet <= 1'b0;
    else if (take) source_in_packet <= !s_axis_tlast;
    if (take && mark_a) begin
      a_sent <= 1'b1;
      b_due  <= 1'b1;
    end else if (take) begin
      b_due <= 1'b0;
    end
  end

  // take beats at random
  (* anyseq *) reg beat_ready;
  wire        beat_valid;
  wire [63:0] beat_data;
  wire        beat_last;
  wire        flush;
  wire [3:0]  write_binary;
  wire [3:0]  read_binary;
  wire [3:0]  write_binary_sync;
  wire [3:0]  read_binary_sync;
  wire [3:0]  write_gray;
  wire [3:0]  read_gray;
  wire        ready;
  wire        hold_valid;
  wire        hold_tready;
  wire [3:0]  hold_word;
  wire        in_valid;
  wire        in_tready;
  wire [3:0]  in_word;
  wire        in_packet_next;
  wire        drop;
  wire [31:0] storage;
  wire [2:0]  flush_state;
  wire        flush_request_sync;
  wire        read_load;

  fifo_crossing dut (
    .clk_fab       (clk_fab),
    .clk_core      (clk_core),
    .rst_fab_n     (rst_fab_n),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .flush         (flush),
    .probe_write_binary      (write_binary),
    .probe_read_binary       (read_binary),
    .probe_write_binary_sync (write_binary_sync),
    .probe_read_binary_sync  (read_binary_sync),
    .probe_write_gray        (write_gray),
    .probe_read_gray         (read_gray),
    .probe_ready             (ready),
    .probe_hold_valid        (hold_valid),
    .probe_hold_tready       (hold_tready),
    .probe_hold_word         (hold_word),
    .probe_in_valid          (in_valid),
    .probe_in_tready         (in_tready),
    .probe_in_word           (in_word),
    .probe_in_packet_next    (in_packet_next),
    .probe_drop              (drop),
    .probe_storage           (storage),
    .probe_flush_state       (flush_state),
    .probe_flush_request_sync (flush_request_sync),
    .probe_load              (read_load)
  );

  // check that the port is closed in either reset
  always @* begin
    if (!rst_fab_n) assert (!s_axis_tready);
    if (!rst_core_n) assert (!s_axis_tready);
  end

  // Count fab edges from each reset edge, saturating
  reg       rst_core_q = 1'b0;
  reg [4:0] closed_edges = 5'd0;
  reg       fab_reset_alone = 1'b0;
  reg [5:0] release_edges = 6'd0;
  reg       reopened = 1'b0;
  reg       core_reset_again = 1'b0;
  reg       stalled = 1'b0;

  always @($global_clock) begin
    rst_core_q <= rst_core_n;
    if (fab_falls) begin
      closed_edges    <= 5'd0;
      fab_reset_alone <= rst_core_n && reopened;
    end else begin
      if (fab_edge && closed_edges != 5'd31) closed_edges <= closed_edges + 5'd1;
      if (!rst_core_n) fab_reset_alone <= 1'b0;
    end
    if (!rst_fab_n || !rst_core_n) begin
      release_edges <= 6'd0;
      reopened      <= 1'b0;
    end else begin
      if (fab_edge && release_edges != 6'd63) release_edges <= release_edges + 6'd1;
      if (s_axis_tready) reopened <= 1'b1;
    end
    if (rst_core_q && !rst_core_n) core_reset_again <= 1'b1;
    if (fab_falls || !rst_core_n) stalled <= 1'b0;
    else if (core_edge && beat_valid && !beat_ready) stalled <= 1'b1;
  end

  // Check the flush handshake's timing. The port must stay closed for 12 fab
  // edges after a fab reset alone that finds it open. It must reopen within
  // RECOVERY_EDGES fab edges once both resets are high, if the parser has
  // taken every beat offered to it since rst_fab_n fell, because the flush
  // waits until the FIFO is empty. A fab reset inside a running handshake
  // starts no new one, so it may close the port for less.
  localparam RECOVERY_EDGES = 6'd24;

`ifdef HANDSHAKE_TIMING
  always @* begin
    if (s_axis_tready && fab_reset_alone) assert (closed_edges >= 5'd12);
    if (rst_fab_n && rst_core_n) assert (reopened || stalled || release_edges < RECOVERY_EDGES);
  end
`endif

  // Follow the marked beats through the FIFO. A beat transferred while the
  // packet open at a core reset is still running is dropped by ingest, so
  // it is not expected at the parser.
  wire delivering = rst_core_n && beat_valid && beat_ready;
  wire header     = beat_data[2];
  wire is_a       = beat_data[0];
  wire is_b       = beat_data[1];
  reg  cut = 1'b0;
  reg  a_live = 1'b0;
  reg  expect_b = 1'b0;
  reg  chain;
  reg  previous_last;
  reg  need_header;
  reg  [3:0] in_flight = 4'd0;

  always @($global_clock) begin
    if (fab_falls) cut <= 1'b0;
    else if (!rst_core_n) cut <= source_in_packet;
    else if (take && s_axis_tlast) cut <= 1'b0;
    if (!rst_core_n) begin
      a_live    <= 1'b0;
      expect_b  <= 1'b0;
      in_flight <= 4'd0;
    end else begin
      if (take && mark_a && !cut) a_live <= 1'b1;
      if (core_edge && delivering) begin
        if (is_a) a_live <= 1'b0;
        expect_b <= is_a;
      end
      in_flight <= in_flight + (take && !cut) - (core_edge && delivering);
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chain       <= 1'b0;
      need_header <= 1'b1;
    end else if (flush) begin
      chain       <= 1'b0;
      need_header <= 1'b1;
    end else if (beat_valid && beat_ready) begin
      chain         <= 1'b1;
      need_header   <= beat_last;
      previous_last <= beat_last;
    end
  end

  // Check that A is delivered once and only after its transfer, that B
  // comes straight after A across any fab reset, that every transferred
  // beat is delivered before a flush, and that packets stay whole.
`ifndef HANDSHAKE_TIMING
  always @* begin
    if (rst_core_n && beat_valid) begin
      if (is_a) assert (a_live);
      if (expect_b) assert (is_b);
      if (chain) assert (header == previous_last);
      if (need_header) assert (header);
    end
    if (rst_core_n && flush) begin
      assert (!a_live);
      assert (in_flight == 4'd0);
    end
  end
`endif

  // Mark the beats in ingest's hold and input registers that were
  // transferred outside a cut packet. Broken is set from a fab reset until
  // the next such transfer.
  reg counted_hold = 1'b0;
  reg counted_in = 1'b0;
  reg broken = 1'b0;

  always @($global_clock) begin
    if (!rst_core_n) begin
      counted_hold <= 1'b0;
      counted_in   <= 1'b0;
    end else if (fab_edge) begin
      counted_hold <= take && !cut;
      counted_in   <= counted_hold;
    end
    if (fab_falls) broken <= 1'b1;
    else if (take && !cut) broken <= 1'b0;
  end

  // follow A through ingest, the FIFO and the beat register
  localparam A_NONE = 3'd0;
  localparam A_HOLD = 3'd1;
  localparam A_IN   = 3'd2;
  localparam A_FIFO = 3'd3;
  localparam A_BEAT = 3'd4;
  reg [2:0] a_where = A_NONE;
  reg [3:0] a_pointer = 4'd0;

  always @($global_clock) begin
    if (!rst_core_n) begin
      a_where <= A_NONE;
    end else begin
      if (fab_edge && take && mark_a && !cut) a_where <= A_HOLD;
      if (fab_edge && a_where == A_HOLD) a_where <= A_IN;
      if (fab_edge && a_where == A_IN) begin
        a_where   <= A_FIFO;
        a_pointer <= write_binary;
      end
      if (core_edge && a_where == A_FIFO && read_load && read_binary == a_pointer) a_where <= A_BEAT;
      if (core_edge && a_where == A_BEAT && delivering) a_where <= A_NONE;
    end
  end

  // Walk the marked beats from the beat register back to the hold register,
  // oldest first. Each word is {last, header, B, A}.
  wire [3:0] stored = write_binary - read_binary;
  wire [3:0] beat_word = {beat_last, beat_data[2:0]};
  wire       hold_passes = hold_valid && hold_tready;
  wire       packet_after = hold_passes ? !hold_word[3] : in_packet_next;
  reg  [3:0] a_count;
  reg  [3:0] counted;
  reg        any;
  reg  [3:0] first_word;
  reg  [3:0] newest_word;
  reg        order_ok;
  reg        slot_valid;
  reg  [3:0] slot_word;
  reg  [2:0] slot;
  integer    position;

  always @* begin
    a_count     = 4'd0;
    counted     = 4'd0;
    any         = 1'b0;
    first_word  = 4'd0;
    newest_word = 4'd0;
    order_ok    = 1'b1;
    for (position = 0; position < 11; position = position + 1) begin
      slot = read_binary[2:0] + position - 1;
      if (position == 0) begin
        slot_valid = beat_valid;
        slot_word  = beat_word;
      end else if (position < 9) begin
        slot_valid = (position - 1) < stored;
        slot_word  = storage[4*slot +: 4];
      end else if (position == 9) begin
        slot_valid = counted_in;
        slot_word  = in_word;
      end else begin
        slot_valid = counted_hold;
        slot_word  = hold_word;
      end
      if (slot_valid) begin
        if (any && newest_word[0] && !slot_word[1]) order_ok = 1'b0;
        if (any && slot_word[2] != newest_word[3]) order_ok = 1'b0;
        if (!any) first_word = slot_word;
        newest_word = slot_word;
        any         = 1'b1;
        counted     = counted + 4'd1;
        a_count     = a_count + {3'd0, slot_word[0]};
      end
    end
  end

  // Prove auxiliary invariants beside the properties in the prove task. They
  // relate the harness's counts to the words in ingest and the FIFO, which
  // PDR does not find by itself within the timeout.
  localparam FLUSH_OPEN    = 3'd0;
  localparam FLUSH_REQUEST = 3'd3;
  localparam FLUSH_RELEASE = 3'd4;

`ifdef INVARIANTS
  always @* begin
    assert (write_gray == (write_binary ^ (write_binary >> 1)));
    assert (read_gray == (read_binary ^ (read_binary >> 1)));
    assert (stored <= 4'd8);
    assert ((write_binary_sync - read_binary) <= stored);
    assert ((write_binary - read_binary_sync) <= 4'd8);
    assert ((read_binary - read_binary_sync) <= (write_binary - read_binary_sync));
    assert ({1'b0, write_binary - read_binary_sync} + in_valid + hold_valid <= 5'd8);
    if (ready) assert ({1'b0, write_binary - read_binary_sync} + in_valid + hold_valid <= 5'd7);
    if (s_axis_tready) assert (ready);
    if (counted_hold) assert (hold_passes);
    if (counted_in) assert (in_valid && in_tready);
    if (chain) assert (need_header == previous_last);
    else assert (need_header);
    if (s_axis_tready) assert (packet_after == source_in_packet);
    if (rst_core_n) begin
      assert (counted_in == (in_valid && in_tready && !drop));
      assert (counted_hold == (hold_passes && !(drop && in_packet_next)));
      assert (in_flight == counted);
      assert (a_count == {3'd0, a_live});
      assert (a_live == (a_where != A_NONE));
      assert ((a_where == A_HOLD) == (counted_hold && hold_word[0]));
      assert ((a_where == A_IN) == (counted_in && in_word[0]));
      assert ((a_where == A_BEAT) == (beat_valid && beat_word[0]));
      if (a_where == A_FIFO) assert ((a_pointer - read_binary) < stored && storage[4*a_pointer[2:0]]);
      assert (order_ok);
      if (expect_b && any) assert (first_word[1]);
      if (expect_b && !any) assert (b_due);
      if (any && newest_word[0]) assert (b_due);
      if (any && need_header) assert (first_word[2]);
      if (any && chain) assert (first_word[2] == previous_last);
      if (any && !broken) assert (newest_word[3] == !source_in_packet);
      if (!any && chain && !broken) assert (previous_last == !source_in_packet);
      if (!any && !chain && !cut) assert (!source_in_packet);
      if (any && broken) assert (!s_axis_tready);
      if (cut) assert (!chain && in_flight == 4'd0 && !a_live && !expect_b);
      if (s_axis_tready) assert (cut == (drop && in_packet_next && packet_after));
      if (flush_state != FLUSH_OPEN) assert (!counted_hold && !counted_in);
      if (flush_request_sync) assert (write_binary_sync == write_binary);
      if (flush_request_sync) assert (flush_state == FLUSH_REQUEST || flush_state == FLUSH_RELEASE);
    end
  end

  // check that a stored word marked A is the word that A was written to
  genvar depth;

  for (depth = 0; depth < 8; depth = depth + 1) begin : g_a_word
    wire [2:0] slot_here = read_binary[2:0] + depth;

    always @* begin
      if (rst_core_n && depth < stored && storage[4*slot_here]) assert (a_where == A_FIFO && a_pointer[2:0] == slot_here);
    end
  end
`endif

  // note the sequences for the covers
  reg a_held = 1'b0;
  reg delivered = 1'b0;
  reg flushed = 1'b0;
  reg flush_after_delivery = 1'b0;
  reg flush_after_a = 1'b0;
  reg cut_taken = 1'b0;

  always @($global_clock) begin
    if (fab_falls && offered && mark_a && !reset_source) a_held <= 1'b1;
    if (source_reset) a_held <= 1'b0;
    if (core_edge && delivering) delivered <= 1'b1;
    if (core_edge && rst_core_n && flush) begin
      flushed              <= 1'b1;
      flush_after_delivery <= delivered;
      flush_after_a        <= expect_b;
    end
    if (take && cut) cut_taken <= 1'b1;
  end

  // Show a beat held through a fab reset alone and delivered after the
  // flush, B following A across a flush, beats dropped after a core reset,
  // and both handshake bounds reached.
  always @* begin
    cover (core_edge && delivering && is_a && a_live && a_held && flush_after_delivery && !core_reset_again);
    cover (core_edge && delivering && is_b && expect_b && flush_after_a && !core_reset_again);
    cover (core_edge && delivering && cut_taken && header);
    cover (s_axis_tready && fab_reset_alone && closed_edges == 5'd12);
    cover (s_axis_tready && !reopened && !stalled && release_edges == RECOVERY_EDGES - 6'd1);
  end

endmodule
