// MCOR input FIFO read side

module mcor_fifo_read (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8*65-1:0] storage,
  input  logic [3:0]      write_gray,
  output logic [3:0]      read_gray,
  input  logic            flush_request,
  output logic            flush_ack,
  output logic            beat_valid,
  output logic [63:0]     beat_data,
  output logic            beat_last,
  input  logic            beat_ready,
  output logic            flush
);

  logic [3:0]  write_gray_sync;
  logic [3:0]  write_binary_sync;
  logic        flush_request_sync;
  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray_next;
  logic        empty;
  logic        load;
  logic        flush_start;
  logic [64:0] word;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // synchronize write pointer and flush request
  mcor_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  mcor_sync #(
    .WIDTH (1)
  ) u_flush_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_request),
    .q     (flush_request_sync)
  );

  assign write_binary_sync = gray_to_binary(write_gray_sync);

  // Decide reads. A flush waits until the parser has taken every stored
  // beat; ingest raises the request only after its last write, so the
  // synchronized write pointer is final by then. The flush then drops only
  // the packet that the parser has open, the one that the fab reset cut.
  assign empty       = (read_gray == write_gray_sync);
  assign flush_start = flush_request_sync && !flush_ack && !flush && empty && !beat_valid;
  assign load        = !empty && (!beat_valid || beat_ready);

  assign read_binary_next = read_binary + {3'b000, load};
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      read_gray_step: assert ($countones(read_gray ^ read_gray_next) <= 1);
      no_read_when_empty: assert (!load || write_binary_sync != read_binary);
      occupancy_limit: assert ((write_binary_sync - read_binary) <= 4'd8);
    end
  end

  // register the beat
  assign word = storage[65*read_binary[2:0] +: 65];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_last <= word[64];
      beat_data <= word[63:0];
    end
  end

  // pulse flush, then acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush     <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      flush <= flush_start;
      if (flush) begin
        flush_ack <= 1'b1;
      end else if (!flush_request_sync) begin
        flush_ack <= 1'b0;
      end
      request_held: assert (!flush || flush_request_sync);
    end
  end

endmodule
