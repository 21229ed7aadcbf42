// MCOR stream ingest

module mcor_ingest (
  input  logic            clk_fab,
  input  logic            rst_fab_n,
  input  logic            fab_core_rst_n,
  input  logic            scan_en,
  input  logic            scan_mode,
  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  output logic            s_axis_tready,
  output logic [8*65-1:0] storage,
  output logic [3:0]      write_gray,
  input  logic [3:0]      read_gray,
  output logic            flush_request,
  input  logic            flush_ack
);

  typedef enum logic [2:0] {
    OPEN,
    STOP,
    SETTLE,
    REQUEST,
    RELEASE,
    CLOSED
  } flush_state_t;

  flush_state_t flush_state;
  flush_state_t flush_state_next;

  logic        fab_reset_sync_n;
  logic        fab_reset;
  logic [3:0]  read_gray_sync;
  logic [3:0]  read_binary_sync;
  logic        flush_ack_sync;

  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray_next;
  logic [3:0]  used;
  logic [3:0]  used_next;
  logic        write;

  logic        ready;
  logic        ready_next;
  logic        tready_clear_n;
  logic        accept;
  logic        hold_valid;
  logic        hold_tready;
  logic        in_tready;
  logic        hold_last;
  logic [63:0] hold_data;
  logic        in_valid;
  logic        in_last;
  logic [63:0] in_data;
  logic        taken;
  logic [3:0]  in_flight;
  logic        in_packet;
  logic        in_packet_next;
  logic        drop;

  logic [7:0]  word_write;
  logic [7:0]  word_clock;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // Synchronize the fab reset with the clear tied off. It acts only through
  // the D inputs below, so its assertion can never reach a pointer flop
  // inside its setup window.
  mcor_sync #(
    .WIDTH (1)
  ) u_fab_reset_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (rst_fab_n),
    .q     (fab_reset_sync_n)
  );

  assign fab_reset = scan_mode ? !rst_fab_n : !fab_reset_sync_n;

  // synchronize read pointer and acknowledgement
  mcor_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (clk_fab),
    .rst_n (fab_core_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  mcor_sync #(
    .WIDTH (1)
  ) u_flush_ack_sync (
    .clk   (clk_fab),
    .rst_n (fab_core_rst_n),
    .d     (flush_ack),
    .q     (flush_ack_sync)
  );

  assign read_binary_sync = gray_to_binary(read_gray_sync);

  // Take beats with the internal copy of tready, and count a beat only if
  // the tready pin was high at the edge that took it. The pin's register
  // is sampled beside the beat and a cycle later, so a fab reset that
  // closed the pin before that edge discards the beat.
  assign accept = s_axis_tvalid && ready;
  assign taken  = in_valid && in_tready;

  // count stored words
  assign used              = write_binary - read_binary_sync;
  assign write             = taken && !drop;
  assign write_binary_next = write_binary + {3'b000, write};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  assign used_next         = write_binary_next - read_binary_sync;

  assign in_packet_next = fab_reset ? 1'b0 : (taken ? !in_last : in_packet);

  // Sequence the flush. It starts when the synchronized reset shows, and the
  // last write of a beat taken before the pin closed comes no later than the
  // edge that enters STOP. STOP and SETTLE wait two more cycles, so the core
  // has the final write pointer no later than the request.
  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      OPEN: begin
        if (!fab_reset_sync_n) begin
          flush_state_next = STOP;
        end
      end
      STOP: begin
        flush_state_next = SETTLE;
      end
      SETTLE: begin
        flush_state_next = REQUEST;
      end
      REQUEST: begin
        if (flush_ack_sync) begin
          flush_state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!flush_ack_sync) begin
          flush_state_next = CLOSED;
        end
      end
      CLOSED: begin
        if (!fab_reset && fab_reset_sync_n) begin
          flush_state_next = OPEN;
        end
      end
      default: begin
        flush_state_next = CLOSED;
      end
    endcase
  end

  // Open only when the FIFO has room for every beat on its way and the one
  // taken next, so a beat never waits in the pipeline.
  assign in_flight  = used_next + {3'b000, accept} + {3'b000, hold_valid};
  assign ready_next = (flush_state_next == OPEN) && !fab_reset && (in_flight < 4'd8);

  always_ff @(posedge clk_fab or negedge fab_core_rst_n) begin
    if (!fab_core_rst_n) begin
      flush_state   <= OPEN;
      flush_request <= 1'b0;
    end else begin
      flush_state   <= flush_state_next;
      flush_request <= (flush_state_next == REQUEST);
      ack_in_handshake: assert (!flush_ack_sync || flush_state == REQUEST || flush_state == RELEASE);
      ready_when_open: assert (!ready || flush_state == OPEN);
    end
  end

  // Close the port at once on either reset. The raw fab reset reaches only
  // this flop, which drives the pin and the two-flop sample of it below.
  assign tready_clear_n = rst_fab_n && fab_core_rst_n;

  always_ff @(posedge clk_fab or negedge tready_clear_n) begin
    if (!tready_clear_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Keep an internal copy of tready without the raw fab reset, so that reset
  // never reaches the input register's load enable asynchronously.
  always_ff @(posedge clk_fab or negedge fab_core_rst_n) begin
    if (!fab_core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // hold the beat, then pass it on
  always_ff @(posedge clk_fab) begin
    if (accept) begin
      hold_data <= s_axis_tdata;
      hold_last <= s_axis_tlast;
    end
    if (hold_valid) begin
      in_data <= hold_data;
      in_last <= hold_last;
    end
  end

  // The core reset does not clear the beats on their way: they still move
  // the in-packet bit, and drop keeps them out of the FIFO.
  always_ff @(posedge clk_fab) begin
    hold_valid <= accept;
    in_valid   <= hold_valid;
  end

  // The first flop may go metastable when rst_fab_n falls near the edge,
  // and has a cycle to settle before the write uses it.
  always_ff @(posedge clk_fab) begin
    hold_tready <= s_axis_tready;
    in_tready   <= hold_tready;
  end

  // track packets
  always_ff @(posedge clk_fab) begin
    in_packet <= in_packet_next;
  end

  // Drop the rest of a packet that was open when the core reset came. The
  // flop is set by that reset and cleared at once after it when no packet
  // is open.
  always_ff @(posedge clk_fab or negedge fab_core_rst_n) begin
    if (!fab_core_rst_n) begin
      drop <= 1'b1;
    end else begin
      drop <= drop && in_packet_next;
    end
  end

  // advance the write pointer
  always_ff @(posedge clk_fab or negedge fab_core_rst_n) begin
    if (!fab_core_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_gray_step: assert ($countones(write_gray ^ write_gray_next) <= 1);
      no_write_when_full: assert (!write || used < 4'd8);
    end
  end

  // store words, one clock gate each
  for (genvar index = 0; index < 8; index++) begin : g_word
    assign word_write[index] = write && (write_binary[2:0] == index[2:0]);

    mcor_clock_gate u_gate (
      .clk_in  (clk_fab),
      .enable  (word_write[index]),
      .scan_en (scan_en),
      .clk_out (word_clock[index])
    );

    logic [64:0] word;

    always_ff @(posedge word_clock[index]) begin
      word <= {in_last, in_data};
    end

    assign storage[65*index +: 65] = word;
  end

endmodule
