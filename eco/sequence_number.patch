diff -ruN -x __pycache__ a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -116,6 +116,31 @@
     print("stream: errors, job, readback and a failed TEMPLATE give the expected packets", flush=True)
 
 
+def check_sequence(rng):
+    scene = scenes.natural_scene(rng, "sequence check", count=2)
+    correlator = model.Correlator()
+    correlator.packet(model.config_packet(1, scene.coarse_threshold, scene.fine_threshold, scene.count,
+                                          scene.origin_x, scene.origin_y))
+    correlator.packet(model.template_packet(2, scene.template_sign, scene.template_gray))
+    match = correlator.packet(model.tile_packet(3, scene.tile_sign, scene.tile_gray))[0]
+    readback = correlator.packet(model.readback_packet(3))[0]
+    error = correlator.packet(model.readback_packet(4) + [0])[0]
+    port = model.ResultPort()
+    sent = []
+    for index in range(20):
+        result = (match, readback, error)[index % 3]
+        sent.append((result, port.number(result.words)))
+    for index, (result, words) in enumerate(sent):
+        check(words[0] >> model.SEQUENCE_SHIFT & 0xF == index % 16, f"number of packet {index}")
+        check(words[0] & ~model.SEQUENCE_MASK == result.words[0], f"other header bits of packet {index}")
+        check(words[1:] == result.words[1:], f"words after the header of packet {index}")
+    check(match.record[0] & model.SEQUENCE_MASK == 0, "record word 0 keeps bits 15:12 at zero")
+    check(readback.words[1:] == match.record[1:17], "READBACK returns record words 1 to 16")
+    port.reset_core()
+    check(port.number(error.words)[0] >> model.SEQUENCE_SHIFT & 0xF == 0, "first packet after a core reset")
+    print("sequence: 20 packets numbered 0 to 15 and on from 0, and 0 again after a core reset", flush=True)
+
+
 def main():
     rng = np.random.default_rng(1)
     check_packets(rng)
@@ -123,6 +148,7 @@
     check_peaks(rng)
     check_winner(rng)
     check_stream(rng)
+    check_sequence(rng)
     print("model check passed")
     return 0
 
diff -ruN -x __pycache__ a/model/mcor_model.py b/model/mcor_model.py
--- a/model/mcor_model.py
+++ b/model/mcor_model.py
@@ -33,6 +33,9 @@
 ERROR_RANGE = 3
 ERROR_SETUP = 4
 
+SEQUENCE_SHIFT = 12
+SEQUENCE_MASK = 0xF << SEQUENCE_SHIFT
+
 TEMPLATE_SIZE = 32
 TILE_SIZE = 80
 OFFSETS = 48
@@ -365,6 +368,30 @@
         return [result_header(KIND_READBACK, FOUND, tag, 16)] + record[1:17]
 
 
+# Result port
+
+class ResultPort:
+    """Packet sequence number in bits 15:12 of each result header.
+
+    The number counts the headers queued since the core reset, modulo 16, so
+    it follows the order in which packets leave and not the parser order.
+    Records keep bits 15:12 of word 0 at zero.
+    """
+
+    def __init__(self):
+        self.reset_core()
+
+    def reset_core(self):
+        self.sequence = 0
+
+    def number(self, words):
+        """Words of one packet as they leave, with its header numbered."""
+        numbered = list(words)
+        numbered[0] = (numbered[0] & ~SEQUENCE_MASK) | (self.sequence << SEQUENCE_SHIFT)
+        self.sequence = (self.sequence + 1) % 16
+        return numbered
+
+
 # Stream level
 
 @dataclass
diff -ruN -x __pycache__ a/rtl/mcor_result.sv b/rtl/mcor_result.sv
--- a/rtl/mcor_result.sv
+++ b/rtl/mcor_result.sv
@@ -157,12 +157,15 @@
   logic error_push;
   logic header_push;
   logic read_issue;
+  logic header_word;
+  logic [3:0] sequence_number;
 
   assign match_push = (session == MATCH) & (word_index <= 5'd8) & space;
   assign match_write = (session == MATCH) & ((word_index <= 5'd8) ? space : (word_index <= 5'd16));
   assign error_push = (session == ERROR) & (word_index <= 5'd1) & space;
   assign header_push = (session == READBACK) & (word_index == 5'd0) & space;
   assign read_issue = (session == READBACK) & found & (word_index != 5'd0) & (word_index <= 5'd16) & space;
+  assign header_word = ((match_push | error_push) & (word_index == 5'd0)) | header_push;
 
   always_comb begin
     push = 1'b1;
@@ -177,6 +180,18 @@
       push_word = {!found, 4'd2, 3'd0, !found, packet_tag, 8'd0, found ? 8'd16 : 8'd0};
     else
       push = capture_valid;
+
+    // Record word 0 is written from match_word, so only the queued header carries the number
+    if (header_word)
+      push_word[15:12] = push_word[15:12] | sequence_number;
+  end
+
+  // Count the headers queued since the core reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      sequence_number <= 4'd0;
+    else if (header_word)
+      sequence_number <= sequence_number + 4'd1;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -354,6 +369,7 @@
   assert property (@(posedge clk) disable iff (!rst_n) !(start_match | start_error | start_readback) || drained);
   assert property (@(posedge clk) disable iff (!rst_n) !push || (queue_count < 3'(DEPTH)) || pop);
   assert property (@(posedge clk) disable iff (!rst_n) !push || (session != IDLE));
+  assert property (@(posedge clk) disable iff (!rst_n) !header_word || push);
   assert property (@(posedge clk) disable iff (!rst_n) !match_start || (!match_pending & (session != MATCH)));
 
 endmodule
diff -ruN -x __pycache__ a/tb/mcor_tb.sv b/tb/mcor_tb.sv
--- a/tb/mcor_tb.sv
+++ b/tb/mcor_tb.sv
@@ -40,6 +40,8 @@
   localparam int READY_HALF = 2;
   localparam int READY_QUARTER = 3;
 
+  localparam logic [31:0] SEQUENCE_FIELD = 32'h0000_F000;
+
   localparam int STALL_CYCLES = 40000;
   localparam int FLUSH_CLOSED_EDGES = 12;
   localparam int ERROR_LIMIT = 12;
@@ -133,6 +135,19 @@
   logic [31:0] record_words [0:7][0:16];
   int record_next;
 
+  // Packet sequence numbers
+  logic [3:0] sequence_next;
+  int sequence_headers;
+  int sequence_wraps;
+  int sequence_readbacks;
+  int core_resets_counted;
+  int core_resets_cut;
+  int firsts_after_core;
+  int fab_resets_counted;
+  int firsts_after_fab;
+  bit first_after_core;
+  bit first_after_fab;
+
   // Figures
   real last_progress;
   bit waiting;
@@ -179,6 +194,12 @@
              skipped[KIND_MATCH], skipped[KIND_ERROR], skipped[KIND_READBACK]);
     if (flush_least < 1000)
       $display("%s shortest closure after a fab reset: %0d clk_fab edges", stamp(), flush_least);
+    $display("%s sequence numbers: %0d headers, %0d wraps, %0d READBACK headers", stamp(),
+             sequence_headers, sequence_wraps, sequence_readbacks);
+    $display("%s sequence numbers: %0d core resets at a count other than 0 (%0d cutting a packet), %0d first packets after them",
+             stamp(), core_resets_counted, core_resets_cut, firsts_after_core);
+    $display("%s sequence numbers: %0d fab resets alone at a count other than 0, %0d first packets after them",
+             stamp(), fab_resets_counted, firsts_after_fab);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -293,7 +314,7 @@
     line = entry_line(kind, entry, 0);
     if (kind == KIND_READBACK)
       return word[23:16] == line[23:16];
-    return word == line[31:0];
+    return (word & ~SEQUENCE_FIELD) == line[31:0];
   endfunction
 
   task automatic start_packet(logic [31:0] word, logic last);
@@ -348,7 +369,7 @@
 
       // The oldest slot loses its tag before the next record is written, which may be before that MATCH leaves
       if (slot == record_next && record_valid[slot] && entry_pointer[KIND_MATCH] < entry_count[KIND_MATCH]
-          && word != readback_header(word[23:16], slot)) begin
+          && (word & ~SEQUENCE_FIELD) != readback_header(word[23:16], slot)) begin
         slot = find_record(word[23:16], record_next);
         $display("%s READBACK of tag %0d answered without the slot being replaced", stamp(), word[23:16]);
       end
@@ -362,8 +383,8 @@
       for (int index = 0; index < packet_length; index++)
         packet_expected[index] = entry_word(kind, entry, index);
     end
-    if (word != packet_expected[0])
-      fail($sformatf("%s header %08h, expected %08h", kind_name(kind), word, packet_expected[0]));
+    if ((word & ~SEQUENCE_FIELD) != packet_expected[0])
+      fail($sformatf("%s header %08h, expected %08h outside bits 15:12", kind_name(kind), word, packet_expected[0]));
 
     in_packet = 1;
     packet_kind = kind;
@@ -410,9 +431,32 @@
     end
   endtask
 
+  // Every header carries the count of headers before it since the core reset
+  task automatic check_sequence(logic [31:0] word);
+    if (word[15:12] != sequence_next)
+      fail($sformatf("header %08h carries sequence number %0d, expected %0d", word, word[15:12], sequence_next));
+    if (first_after_core) begin
+      firsts_after_core++;
+      $display("%s first header after the core reset: %08h, sequence number %0d", stamp(), word, word[15:12]);
+    end
+    if (first_after_fab) begin
+      firsts_after_fab++;
+      $display("%s first header after the fab reset: %08h, sequence number %0d", stamp(), word, word[15:12]);
+    end
+    first_after_core = 0;
+    first_after_fab = 0;
+    if (int'(word[31:28]) == KIND_READBACK)
+      sequence_readbacks++;
+    sequence_headers++;
+    if (sequence_next == 4'd15)
+      sequence_wraps++;
+    sequence_next = sequence_next + 4'd1;
+  endtask
+
   task automatic take_word(logic [31:0] word, logic last);
     last_progress = $realtime;
     if (!in_packet) begin
+      check_sequence(word);
       start_packet(word, last);
       return;
     end
@@ -594,10 +638,25 @@
       rst_fab_n = 0;
       send_index = send_limit;
     end
-    if ((which & 1) != 0)
+    if ((which & 1) != 0) begin
+      if (sequence_next != 4'd0) begin
+        core_resets_counted++;
+        if (in_packet)
+          core_resets_cut++;
+        first_after_core = 1;
+      end
+      $display("%s core reset at sequence number %0d%s", stamp(), sequence_next, in_packet ? ", inside a packet" : "");
+      sequence_next = 4'd0;
+      first_after_fab = 0;
       core_reset_entries();
-    else
+    end else begin
+      if (sequence_next != 4'd0) begin
+        fab_resets_counted++;
+        first_after_fab = 1;
+      end
+      $display("%s fab reset at sequence number %0d", stamp(), sequence_next);
       forbid_cut_entries();
+    end
     $display("%s %s reset for %0.1f ns, %0d beats accepted", stamp(),
              which == 1 ? "core" : which == 2 ? "fab" : "core and fab", length, last_accepted + 1);
     phase++;
@@ -705,6 +764,17 @@
     previous_data = 0;
     previous_last = 0;
     order_count = 0;
+    sequence_next = 4'd0;
+    sequence_headers = 0;
+    sequence_wraps = 0;
+    sequence_readbacks = 0;
+    core_resets_counted = 0;
+    core_resets_cut = 0;
+    firsts_after_core = 0;
+    fab_resets_counted = 0;
+    firsts_after_fab = 0;
+    first_after_core = 0;
+    first_after_fab = 0;
     waiting = 0;
     last_progress = 0;
     latency_worst = 0;
