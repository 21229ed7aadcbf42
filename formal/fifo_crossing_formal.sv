// MCOR input FIFO crossing proof harness

module fifo_crossing_formal;

  // Free clock edges. Every fab cycle holds a core edge after its own rising
  // edge, as 78 MHz against 50 MHz does.
  (* anyseq *) reg fab_toggle;
  (* anyseq *) reg core_toggle;
  reg clk_fab = 1'b0;
  reg clk_core = 1'b0;
  reg [1:0] core_rises = 2'd0;
  reg started = 1'b0;

  wire fab_rise  = !clk_fab && fab_toggle;
  wire core_rise = !clk_core && core_toggle;

  always @($global_clock) begin
    clk_fab  <= clk_fab ^ fab_toggle;
    clk_core <= clk_core ^ core_toggle;
    if (fab_rise) begin
      core_rises <= 2'd0;
      started    <= 1'b1;
    end else if (core_rise && core_rises != 2'd3) begin
      core_rises <= core_rises + 2'd1;
    end
  end

  always @* begin
    if (fab_rise && started) assume (core_rises != 2'd0 || core_rise);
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
    else if (fab_rise && fab_low_edges != 3'd7) fab_low_edges <= fab_low_edges + 3'd1;
    if (rst_core_n) core_low_edges <= 3'd0;
    else if (fab_rise && core_low_edges != 3'd7) core_low_edges <= core_low_edges + 3'd1;
  end

  always @* begin
    if (!rst_fab_n && fab_low_edges < 3'd4) assume (!rst_fab_next);
    if (!rst_core_n && core_low_edges < 3'd4) assume (!rst_core_next);
    // keep reset edges off clock edges, as recovery margins do in silicon
    if (rst_fab_next != rst_fab_n || rst_core_next != rst_core_n) assume (!fab_toggle && !core_toggle);
    else assume (fab_toggle || core_toggle);
  end

  // drive a stream source that numbers its beats and resets with the fab reset
  (* anyseq *) reg offer;
  (* anyseq *) reg offer_last;
  reg        s_axis_tvalid;
  reg        s_axis_tlast;
  reg [7:0]  accepted;
  reg        source_in_packet;
  wire       s_axis_tready;
  wire [63:0] s_axis_tdata = {55'd0, !source_in_packet, accepted};

  always @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      s_axis_tvalid    <= 1'b0;
      s_axis_tlast     <= 1'b0;
      source_in_packet <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        source_in_packet <= !s_axis_tlast;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid <= offer;
        s_axis_tlast  <= offer_last;
      end
    end
  end

  always @(posedge clk_fab) begin
    if (!started) accepted <= 8'd0;
    else if (s_axis_tvalid && s_axis_tready) accepted <= accepted + 8'd1;
  end

  // take beats at random
  (* anyseq *) reg beat_ready;
  wire        beat_valid;
  wire [63:0] beat_data;
  wire        beat_last;
  wire        flush;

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
    .flush         (flush)
  );

  // check that the port is closed in either reset
  always @* begin
    if (!rst_fab_n) assert (!s_axis_tready);
    if (!rst_core_n) assert (!s_axis_tready);
  end

  // note the last beat number taken before each reset
  reg [7:0] core_floor = 8'd0;
  reg [7:0] fab_floor = 8'd0;
  reg       rst_fab_q = 1'b0;
  reg       rst_core_q = 1'b0;

  always @($global_clock) begin
    rst_fab_q  <= rst_fab_n;
    rst_core_q <= rst_core_n;
    if (rst_fab_q && !rst_fab_n) fab_floor <= accepted;
    if (rst_core_q && !rst_core_n) core_floor <= accepted;
  end

  // check order, headers and that no beat outlives its reset or flush
  wire [7:0] sequence_number = beat_data[7:0];
  wire       header = beat_data[8];
  reg  [7:0] last_sequence;
  reg        chain;
  reg        previous_last;
  reg        need_header;
  reg  [7:0] flush_floor = 8'd0;
  reg        flushed = 1'b0;
  reg        after_core_reset = 1'b0;

  always @(posedge clk_core) begin
    if (flush) begin
      flush_floor <= fab_floor;
      flushed     <= 1'b1;
    end
    if (!rst_core_n) after_core_reset <= 1'b1;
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
      last_sequence <= sequence_number;
      previous_last <= beat_last;
    end
  end

  always @* begin
    if (rst_core_n && beat_valid) begin
      assert (accepted - sequence_number - 8'd1 < 8'd16);
      assert (sequence_number - core_floor < 8'd128);
      assert (sequence_number - flush_floor < 8'd128);
      if (chain) assert (sequence_number == last_sequence + 8'd1);
      if (chain) assert (header == previous_last);
      if (need_header) assert (header);
    end
    cover (beat_valid && beat_ready && chain && flushed);
    cover (beat_valid && beat_ready && after_core_reset && flushed);
    cover (beat_valid && beat_ready);
    cover (flush);
  end

endmodule
