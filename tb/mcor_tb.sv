// MCOR testbench

`timescale 1ns / 1ps

module mcor_tb;

  // Case file sizes
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int MATCH_LINES = 1 << 15;
  localparam int ERROR_LINES = 1 << 13;
  localparam int READBACK_LINES = 1 << 12;
  localparam int ENTRY_DEPTH = 4096;

  localparam int KIND_MATCH = 1;
  localparam int KIND_READBACK = 2;
  localparam int KIND_ERROR = 3;

  localparam int FLAG_OPTIONAL = 1;
  localparam int FLAG_LATENCY = 2;
  localparam int FLAG_SUSTAINED = 4;

  localparam int OP_END = 'h00;
  localparam int OP_SEND = 'h01;
  localparam int OP_WAIT_DONE = 'h03;
  localparam int OP_WAIT_CYCLES = 'h04;
  localparam int OP_WAIT_BEAT = 'h05;
  localparam int OP_WAIT_WORDS = 'h06;
  localparam int OP_DELAY = 'h07;
  localparam int OP_RESET = 'h08;
  localparam int OP_READY = 'h09;
  localparam int OP_GAPS = 'h0A;
  localparam int OP_LABEL = 'h0B;
  localparam int OP_FIGURES = 'h0C;
  localparam int OP_PRINT = 'h0D;
  localparam int OP_EXPECT_NEXT = 'h0E;
  localparam int OP_SOURCE = 'h0F;
  localparam int OP_WAIT_OFFER = 'h10;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HALF = 2;
  localparam int READY_QUARTER = 3;

  localparam int STALL_CYCLES = 40000;
  localparam int FLUSH_CLOSED_EDGES = 12;
  localparam int ERROR_LIMIT = 12;

  // Source behaviour at a fab reset
  localparam int SOURCE_RESET = 0;
  localparam int SOURCE_HOLD = 1;
  localparam int SOURCE_DROP_FIRST = 2;
  localparam int SOURCE_DROP_SECOND = 3;

  // Clocks, resets and ports
  real period_core;
  real period_fab;
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;

  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] m_res_tdata;
  wire m_res_tvalid;
  wire m_res_tlast;
  logic m_res_tready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  mcor dut (
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(m_res_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case memories
  logic [67:0] beat_memory [0:BEAT_DEPTH-1];
  logic [63:0] script_memory [0:SCRIPT_DEPTH-1];
  logic [83:0] match_lines [0:MATCH_LINES-1];
  logic [83:0] error_lines [0:ERROR_LINES-1];
  logic [83:0] readback_lines [0:READBACK_LINES-1];

  string test_name;
  int error_count;
  bit checks_on;
  bit finished;

  // Source state
  int send_index;
  int send_limit;
  int presented_index;
  int last_accepted;
  int gap_percent;
  int run_left;
  bit packet_start;
  logic [7:0] sending_tag;
  real latency_start [0:255];
  int source_mode;
  int reset_edges;
  wire source_reset_n = rst_fab_n || source_mode != SOURCE_RESET;

  // Sink and checker state
  int ready_mode;
  int entry_count [1:3];
  int entry_pointer [1:3];
  bit entry_dropped [1:3][0:ENTRY_DEPTH-1];
  int received [1:3];
  int skipped [1:3];
  int phase;
  bit in_packet;
  int packet_kind;
  int packet_entry;
  int packet_words;
  int packet_length;
  logic [31:0] packet_expected [0:16];
  bit previous_valid;
  bit previous_ready;
  logic [31:0] previous_data;
  bit previous_last;
  int order_kinds [0:15];
  int order_count;

  // Records as seen on m_res_
  bit record_valid [0:7];
  logic [31:0] record_words [0:7][0:16];
  int record_next;

  // Figures
  real last_progress;
  bit waiting;
  int latency_worst;
  int latency_count;
  real sustained_first;
  real sustained_last;
  real sustained_gap_worst;
  int sustained_count;

  // Messages

  function automatic string stamp();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_MATCH: return "MATCH";
      KIND_READBACK: return "READBACK";
      KIND_ERROR: return "ERROR";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  task automatic fail(string text);
    if (finished)
      return;
    error_count++;
    $display("%s FAIL %s", stamp(), text);
    if (error_count >= ERROR_LIMIT) begin
      $display("%s too many failures, stopping", stamp());
      finish_run();
    end
  endtask

  // The calling process runs on after $finish, so later calls do nothing
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%s checked %0d MATCH, %0d ERROR, %0d READBACK packets (%0d, %0d, %0d optional not seen)",
             stamp(), received[KIND_MATCH], received[KIND_ERROR], received[KIND_READBACK],
             skipped[KIND_MATCH], skipped[KIND_ERROR], skipped[KIND_READBACK]);
    if (flush_least < 1000)
      $display("%s shortest closure after a fab reset: %0d clk_fab edges", stamp(), flush_least);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", error_count);
    $finish;
  endtask

  // Expected entries

  function automatic int entry_size(int kind);
    case (kind)
      KIND_MATCH: return 17;
      KIND_ERROR: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic logic [83:0] entry_line(int kind, int entry, int index);
    int line;
    line = entry * entry_size(kind) + index;
    case (kind)
      KIND_MATCH: return match_lines[line];
      KIND_ERROR: return error_lines[line];
      default: return readback_lines[line];
    endcase
  endfunction

  function automatic logic [31:0] entry_word(int kind, int entry, int index);
    logic [83:0] line;
    line = entry_line(kind, entry, index);
    return line[31:0];
  endfunction

  function automatic int entry_phase(int kind, int entry);
    logic [83:0] line;
    line = entry_line(kind, entry, 0);
    return int'(line[55:40]);
  endfunction

  function automatic int entry_flags(int kind, int entry);
    logic [83:0] line;
    line = entry_line(kind, entry, 0);
    return int'(line[59:56]);
  endfunction

  function automatic int entry_source(int kind, int entry);
    logic [83:0] line;
    line = entry_line(kind, entry, 0);
    return int'(line[83:64]);
  endfunction

  function automatic int count_entries(int kind);
    int entries;
    logic [83:0] line;
    entries = 0;
    while (entries < ENTRY_DEPTH) begin
      line = entry_line(kind, entries, 0);
      if (line[63:60] == 4'hF || int'(line[63:60]) != kind)
        break;
      entries++;
    end
    return entries;
  endfunction

  function automatic bit mandatory_pending();
    for (int kind = 1; kind <= 3; kind++) begin
      for (int entry = entry_pointer[kind]; entry < entry_count[kind]; entry++) begin
        if (entry_phase(kind, entry) > phase)
          break;
        if ((entry_flags(kind, entry) & FLAG_OPTIONAL) == 0 && !entry_dropped[kind][entry])
          return 1;
      end
    end
    return 0;
  endfunction

  // Records

  task automatic store_record(int entry);
    for (int index = 0; index < 17; index++)
      record_words[record_next][index] = entry_word(KIND_MATCH, entry, index);
    record_valid[record_next] = 1;
    record_next = (record_next + 1) % 8;
  endtask

  task automatic clear_records();
    for (int slot = 0; slot < 8; slot++)
      record_valid[slot] = 0;
    record_next = 0;
  endtask

  function automatic int find_record(logic [7:0] tag, int excluded);
    int slot;
    for (int age = 0; age < 8; age++) begin
      slot = (record_next + 7 - age) % 8;
      if (slot != excluded && record_valid[slot] && record_words[slot][0][23:16] == tag)
        return slot;
    end
    return -1;
  endfunction

  function automatic logic [31:0] readback_header(logic [7:0] tag, int slot);
    if (slot < 0)
      return {4'd2, 4'd1, tag, 16'd0};
    return {4'd2, 4'd0, tag, 16'd16};
  endfunction

  // Result packets

  function automatic bit header_fits(int kind, int entry, logic [31:0] word);
    logic [83:0] line;
    line = entry_line(kind, entry, 0);
    if (kind == KIND_READBACK)
      return word[23:16] == line[23:16];
    return word == line[31:0];
  endfunction

  task automatic start_packet(logic [31:0] word, logic last);
    int kind;
    int entry;
    int slot;
    kind = int'(word[31:28]);
    if (order_count > 0) begin
      if (kind != order_kinds[0])
        fail($sformatf("packet order: got %s, expected %s first", kind_name(kind), kind_name(order_kinds[0])));
      for (int index = 1; index < order_count; index++)
        order_kinds[index - 1] = order_kinds[index];
      order_count--;
    end
    if (kind < 1 || kind > 3) begin
      fail($sformatf("result header %08h has no known kind", word));
      return;
    end

    // Find the entry, passing over optional ones that did not come
    entry = -1;
    while (entry_pointer[kind] < entry_count[kind]) begin
      if (!entry_dropped[kind][entry_pointer[kind]] && header_fits(kind, entry_pointer[kind], word)) begin
        entry = entry_pointer[kind];
        break;
      end
      if (!entry_dropped[kind][entry_pointer[kind]] && (entry_flags(kind, entry_pointer[kind]) & FLAG_OPTIONAL) == 0)
        break;
      skipped[kind]++;
      entry_pointer[kind]++;
    end
    if (entry < 0) begin
      if (entry_pointer[kind] < entry_count[kind])
        fail($sformatf("%s header %08h, expected %08h (entry %0d)", kind_name(kind), word,
                       entry_word(kind, entry_pointer[kind], 0), entry_pointer[kind]));
      else
        fail($sformatf("unexpected %s packet, header %08h", kind_name(kind), word));
      in_packet = 1;
      packet_kind = kind;
      packet_entry = -1;
      packet_words = 1;
      packet_length = int'(word[7:0]) + 1;
      if (last)
        in_packet = 0;
      return;
    end
    entry_pointer[kind] = entry + 1;

    // Expected words
    if (kind == KIND_READBACK) begin
      slot = find_record(word[23:16], -1);

      // The oldest slot loses its tag before the next record is written, which may be before that MATCH leaves
      if (slot == record_next && record_valid[slot] && entry_pointer[KIND_MATCH] < entry_count[KIND_MATCH]
          && word != readback_header(word[23:16], slot)) begin
        slot = find_record(word[23:16], record_next);
        $display("%s READBACK of tag %0d answered without the slot being replaced", stamp(), word[23:16]);
      end

      packet_expected[0] = readback_header(word[23:16], slot);
      packet_length = slot < 0 ? 1 : 17;
      for (int index = 1; index < packet_length; index++)
        packet_expected[index] = record_words[slot][index];
    end else begin
      packet_length = entry_size(kind) == 17 ? 9 : 2;
      for (int index = 0; index < packet_length; index++)
        packet_expected[index] = entry_word(kind, entry, index);
    end
    if (word != packet_expected[0])
      fail($sformatf("%s header %08h, expected %08h", kind_name(kind), word, packet_expected[0]));

    in_packet = 1;
    packet_kind = kind;
    packet_entry = entry;
    packet_words = 1;
    check_last(last);
  endtask

  task automatic check_last(logic last);
    bit final_word;
    final_word = packet_words == packet_length;
    if (last != final_word)
      fail($sformatf("%s tag %0d: tlast %0d on word %0d of %0d", kind_name(packet_kind),
                     packet_expected[0][23:16], last, packet_words - 1, packet_length));
    if (last || final_word)
      end_packet(last);
  endtask

  task automatic end_packet(logic last);
    int flags;
    int cycles;
    in_packet = 0;
    if (packet_entry < 0 || !last)
      return;
    received[packet_kind]++;
    if (packet_kind != KIND_MATCH)
      return;
    store_record(packet_entry);
    flags = entry_flags(KIND_MATCH, packet_entry);
    if ((flags & FLAG_LATENCY) != 0) begin
      cycles = int'($ceil(($realtime - latency_start[packet_expected[0][23:16]]) / period_core));
      $display("%s latency of tag %0d: %0d clk_core cycles", stamp(), packet_expected[0][23:16], cycles);
      if (cycles > latency_worst)
        latency_worst = cycles;
      latency_count++;
    end
    if ((flags & FLAG_SUSTAINED) != 0) begin
      if (sustained_count == 0)
        sustained_first = $realtime;
      else if ($realtime - sustained_last > sustained_gap_worst)
        sustained_gap_worst = $realtime - sustained_last;
      sustained_last = $realtime;
      sustained_count++;
    end
  endtask

  task automatic take_word(logic [31:0] word, logic last);
    last_progress = $realtime;
    if (!in_packet) begin
      start_packet(word, last);
      return;
    end
    if (packet_entry >= 0 && packet_words < packet_length && word != packet_expected[packet_words])
      fail($sformatf("%s tag %0d word %0d: got %08h, expected %08h", kind_name(packet_kind),
                     packet_expected[0][23:16], packet_words, word, packet_expected[packet_words]));
    packet_words++;
    if (packet_entry < 0) begin
      if (last || packet_words >= packet_length)
        in_packet = 0;
      return;
    end
    check_last(last);
  endtask

  // Reset actions on the expected entries

  task automatic core_reset_entries();
    if (in_packet)
      $display("%s %s packet cut after %0d words", stamp(), kind_name(packet_kind), packet_words);
    in_packet = 0;
    for (int kind = 1; kind <= 3; kind++) begin
      while (entry_pointer[kind] < entry_count[kind] && entry_phase(kind, entry_pointer[kind]) <= phase) begin
        if ((entry_flags(kind, entry_pointer[kind]) & FLAG_OPTIONAL) == 0 && !entry_dropped[kind][entry_pointer[kind]])
          fail($sformatf("%s entry %0d had not come before the core reset", kind_name(kind), entry_pointer[kind]));
        skipped[kind]++;
        entry_pointer[kind]++;
      end
    end
    clear_records();
  endtask

  task automatic forbid_cut_entries();
    for (int kind = 1; kind <= 3; kind++) begin
      for (int entry = entry_pointer[kind]; entry < entry_count[kind]; entry++) begin
        if (entry_phase(kind, entry) > phase)
          break;
        if (entry_source(kind, entry) > last_accepted)
          entry_dropped[kind][entry] = 1;
      end
    end
  endtask

  // Clocks
  initial begin
    clk_core = 0;
    period_core = 12.82;
    if (!$value$plusargs("period_ns=%f", period_core))
      $display("no +period_ns, clk_core at %0.2f ns", period_core);
    #3.137;
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 0;
    period_fab = 20.0;
    #7.61;
    forever #(period_fab / 2.0) clk_fab = ~clk_fab;
  end

  // Stream source
  // The held beat starts a new packet once the port reopens
  always @(negedge rst_fab_n) begin
    reset_edges = 0;
    if (source_mode == SOURCE_HOLD)
      packet_start = 1;
  end

  // A source that keeps running through rst_fab_n hands its beat over only when s_axis_tready is high
  always @(posedge clk_fab or negedge source_reset_n) begin
    if (!source_reset_n) begin
      s_axis_tvalid <= 0;
      packet_start = 1;
      run_left = 0;
    end else begin
      bit taken;
      bit dropping;
      if (!rst_fab_n)
        reset_edges++;
      dropping = !rst_fab_n && source_mode != SOURCE_HOLD && reset_edges >= source_mode - 1;
      taken = s_axis_tvalid && s_axis_tready;
      if (taken) begin
        last_accepted = presented_index;
        last_progress = $realtime;
        if (packet_start)
          sending_tag = s_axis_tdata[55:48];
        if (beat_memory[presented_index][65])
          latency_start[sending_tag] = $realtime;
        packet_start = s_axis_tlast;
      end

      // Drop the beat at the source's own synchronous reset
      if (dropping) begin
        s_axis_tvalid <= 0;
        packet_start = 1;
        run_left = 0;
      end else if (!s_axis_tvalid || taken) begin
        if (send_index < send_limit && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
          s_axis_tvalid <= 1;
          s_axis_tdata <= beat_memory[send_index][63:0];
          s_axis_tlast <= beat_memory[send_index][64];
          presented_index = send_index;

          // A run line stands for its low 32 data bits plus one copies of itself
          if (beat_memory[send_index][66] && run_left == 0)
            run_left = int'(beat_memory[send_index][31:0]) + 1;
          if (run_left > 0)
            run_left--;
          if (run_left == 0)
            send_index++;
        end else begin
          s_axis_tvalid <= 0;
        end
      end
    end
  end

  // Result sink and checker
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (checks_on && m_res_tvalid)
        fail("m_res_tvalid high while rst_core_n is low");
      previous_valid = 0;
    end else begin
      if (checks_on && previous_valid && !previous_ready) begin
        if (!m_res_tvalid)
          fail("m_res_tvalid withdrawn before the word was taken");
        else if (m_res_tdata != previous_data || m_res_tlast != previous_last)
          fail($sformatf("m_res_ word changed while held: %08h to %08h", previous_data, m_res_tdata));
      end
      if (m_res_tvalid && m_res_tready)
        take_word(m_res_tdata, m_res_tlast);
      previous_valid = m_res_tvalid;
      previous_ready = m_res_tready;
      previous_data = m_res_tdata;
      previous_last = m_res_tlast;
      case (ready_mode)
        READY_LOW: m_res_tready <= 0;
        READY_HALF: m_res_tready <= $urandom_range(1) == 0;
        READY_QUARTER: m_res_tready <= $urandom_range(3) == 0;
        default: m_res_tready <= 1;
      endcase
    end
  end

  // Port checks during reset
  always @(posedge clk_fab) begin
    if (checks_on && (!rst_fab_n || !rst_core_n) && s_axis_tready)
      fail($sformatf("s_axis_tready high at a clk_fab edge while a reset is low (core %0d, fab %0d)",
                     rst_core_n, rst_fab_n));
  end

  // Flush handshake keeps the stream closed
  int flush_edges;
  bit flush_counting;
  int flush_least = 1000;
  always @(negedge rst_fab_n) begin
    flush_edges = 0;
    flush_counting = rst_core_n;
  end
  always @(negedge rst_core_n)
    flush_counting = 0;
  always @(posedge clk_fab) begin
    if (flush_counting) begin
      flush_edges++;
      if (s_axis_tready) begin
        flush_counting = 0;
        if (flush_edges < flush_least)
          flush_least = flush_edges;
        if (checks_on && flush_edges < FLUSH_CLOSED_EDGES)
          fail($sformatf("s_axis_tready reopened at clk_fab edge %0d after rst_fab_n fell, before the flush handshake could end (at least %0d)",
                         flush_edges, FLUSH_CLOSED_EDGES));
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      #10000.0;
      if (waiting && $realtime - last_progress > STALL_CYCLES * period_core) begin
        fail($sformatf("watchdog: no progress for %0d clk_core cycles (phase %0d, %0d beats accepted)",
                       STALL_CYCLES, phase, last_accepted + 1));
        finish_run();
      end
    end
  end

  // Script steps

  function automatic string source_text();
    case (source_mode)
      SOURCE_HOLD: return $sformatf("source holds beat %0d", presented_index);
      SOURCE_DROP_FIRST: return "source drops its beat at the first edge";
      SOURCE_DROP_SECOND: return "source drops its beat at the second edge";
      default: return "";
    endcase
  endfunction

  task automatic apply_reset(int which, int length_ps, int released);
    real length;
    length = length_ps / 1000.0;
    if ((which & 1) != 0)
      rst_core_n = 0;
    if ((which & 2) != 0) begin
      rst_fab_n = 0;
      send_index = send_limit;
    end
    if ((which & 1) != 0)
      core_reset_entries();
    else
      forbid_cut_entries();
    $display("%s %s reset for %0.1f ns, %0d beats accepted", stamp(),
             which == 1 ? "core" : which == 2 ? "fab" : "core and fab", length, last_accepted + 1);
    phase++;
    send_limit += released;
    if ((which & 2) != 0 && source_mode != SOURCE_RESET)
      $display("%s %s", stamp(), source_text());

    // Ports close at once
    #0.3;
    if ((which & 1) != 0 && m_res_tvalid)
      fail("m_res_tvalid still high just after rst_core_n fell");
    if ((which & 2) != 0 && s_axis_tready)
      fail("s_axis_tready still high just after rst_fab_n fell");

    #(length - 0.3);
    rst_core_n = 1;
    rst_fab_n = 1;
    last_progress = $realtime;
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_done(int idle);
    int quiet;
    waiting = 1;
    while (mandatory_pending() || in_packet)
      @(posedge clk_core);
    quiet = 0;
    while (quiet < idle) begin
      @(posedge clk_core);
      quiet = m_res_tvalid ? 0 : quiet + 1;
    end
    waiting = 0;
    $display("%s phase %0d done: %0d MATCH, %0d ERROR, %0d READBACK checked", stamp(), phase,
             received[KIND_MATCH], received[KIND_ERROR], received[KIND_READBACK]);
    phase++;
  endtask

  task automatic print_figures();
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    else
      fail("no latency sample");
    if (sustained_count > 1) begin
      $display("FIGURE tile_cycles %0d",
               int'($ceil((sustained_last - sustained_first) / (sustained_count - 1) / period_core)));
      $display("FIGURE tile_cycles_worst %0d", int'($ceil(sustained_gap_worst / period_core)));
    end else
      fail("no sustained tiles");
  endtask

  task automatic end_checks();
    for (int kind = 1; kind <= 3; kind++) begin
      for (int entry = entry_pointer[kind]; entry < entry_count[kind]; entry++) begin
        if ((entry_flags(kind, entry) & FLAG_OPTIONAL) == 0 && !entry_dropped[kind][entry]) begin
          fail($sformatf("%s entry %0d (header %08h) never came", kind_name(kind), entry,
                         entry_word(kind, entry, 0)));
          break;
        end
      end
    end
    if (order_count != 0)
      fail("packet order check left over");
  endtask

  // Main sequence
  initial begin
    logic [63:0] step;
    int code;
    int a;
    int b;
    string label;

    rst_core_n = 1;
    rst_fab_n = 1;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    m_res_tready = 0;
    scan_en = 0;
    scan_in = 0;

    // Scan mode only bypasses the reset synchronizers, so every check stays the same
    scan_mode = $test$plusargs("scan_mode");
    checks_on = 0;
    finished = 0;
    error_count = 0;
    send_index = 0;
    send_limit = 0;
    presented_index = 0;
    last_accepted = -1;
    gap_percent = 0;
    run_left = 0;
    packet_start = 1;
    sending_tag = 0;
    source_mode = SOURCE_RESET;
    reset_edges = 0;
    ready_mode = READY_HIGH;
    phase = 0;
    in_packet = 0;
    packet_kind = 0;
    packet_entry = -1;
    packet_words = 0;
    packet_length = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_data = 0;
    previous_last = 0;
    order_count = 0;
    waiting = 0;
    last_progress = 0;
    latency_worst = 0;
    latency_count = 0;
    sustained_first = 0;
    sustained_last = 0;
    sustained_gap_worst = 0;
    sustained_count = 0;
    label = "";
    for (int tag = 0; tag < 256; tag++)
      latency_start[tag] = 0;
    for (int kind = 1; kind <= 3; kind++) begin
      entry_pointer[kind] = 0;
      received[kind] = 0;
      skipped[kind] = 0;
      for (int entry = 0; entry < ENTRY_DEPTH; entry++)
        entry_dropped[kind][entry] = 0;
    end
    clear_records();

    // Case files
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int line = 0; line < SCRIPT_DEPTH; line++)
      script_memory[line] = '1;
    for (int line = 0; line < MATCH_LINES; line++)
      match_lines[line] = '1;
    for (int line = 0; line < ERROR_LINES; line++)
      error_lines[line] = '1;
    for (int line = 0; line < READBACK_LINES; line++)
      readback_lines[line] = '1;
    $readmemh({"tests/cases/", test_name, "/beats.hex"}, beat_memory);
    $readmemh({"tests/cases/", test_name, "/script.hex"}, script_memory);
    $readmemh({"tests/cases/", test_name, "/match.hex"}, match_lines);
    $readmemh({"tests/cases/", test_name, "/error.hex"}, error_lines);
    $readmemh({"tests/cases/", test_name, "/readback.hex"}, readback_lines);
    entry_count[KIND_MATCH] = count_entries(KIND_MATCH);
    entry_count[KIND_ERROR] = count_entries(KIND_ERROR);
    entry_count[KIND_READBACK] = count_entries(KIND_READBACK);
    if (script_memory[0] == '1) begin
      fail($sformatf("no case files under tests/cases/%s", test_name));
      finish_run();
    end
    $display("%s test %s%s: %0d MATCH, %0d ERROR, %0d READBACK expected", stamp(), test_name,
             scan_mode ? " in scan mode" : "", entry_count[KIND_MATCH], entry_count[KIND_ERROR],
             entry_count[KIND_READBACK]);

    // Power-on reset, both domains
    #1.0;
    rst_core_n = 0;
    rst_fab_n = 0;
    #100.0;
    checks_on = 1;
    #113.3;
    rst_fab_n = 1;
    #9.9;
    rst_core_n = 1;
    last_progress = $realtime;

    for (int line = 0; line < SCRIPT_DEPTH && !finished; line++) begin
      step = script_memory[line];
      code = int'(step[63:56]);
      a = int'(step[55:32]);
      b = int'(step[31:0]);
      case (code)
        OP_END: begin
          end_checks();
          finish_run();
        end
        OP_SEND: send_limit += b;
        OP_WAIT_DONE: wait_done(b);
        OP_WAIT_CYCLES: wait_core_cycles(b);
        OP_WAIT_BEAT: begin
          waiting = 1;
          while (last_accepted < b)
            @(posedge clk_fab);
          waiting = 0;
        end
        OP_WAIT_WORDS: begin
          waiting = 1;
          while (!(in_packet && packet_kind == a && packet_words >= b))
            @(posedge clk_core);
          waiting = 0;
        end
        OP_DELAY: #(b / 1000.0);
        OP_RESET: apply_reset(a >> 20, a & 'hFFFFF, b);
        OP_READY: ready_mode = b;
        OP_GAPS: gap_percent = b;
        OP_LABEL: begin
          for (int shift = 48; shift >= 0; shift -= 8) begin
            if (step[shift +: 8] != 0)
              label = $sformatf("%s%c", label, step[shift +: 8]);
          end
        end
        OP_PRINT: begin
          $display("%s -- %s", stamp(), label);
          label = "";
        end
        OP_FIGURES: print_figures();
        OP_EXPECT_NEXT: begin
          order_kinds[order_count] = b;
          order_count++;
        end
        OP_SOURCE: source_mode = b;

        // The beat is offered from this clk_fab edge on, in the same time step
        OP_WAIT_OFFER: begin
          waiting = 1;
          wait (presented_index >= b && s_axis_tvalid);
          waiting = 0;
          if (last_accepted >= b)
            fail($sformatf("beat %0d was taken before the step that waits for its offer", b));
        end
        default: begin
          fail($sformatf("unknown script step %016h at line %0d", step, line));
          finish_run();
        end
      endcase
    end
    fail("script has no end");
    finish_run();
  end

endmodule
