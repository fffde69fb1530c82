--- a/tb/jambolan_vld_tb.sv
+++ b/tb/jambolan_vld_tb.sv
@@ -252,6 +252,7 @@
       $readmemh({directory, "status.hex"}, count_memory);
       c.status_word = count_memory[0];
     end
+    load_truncation_status(c);
     for (int i = 0; i < hdr_words; i++) begin
       if ($isunknown(hdr_memory[i]) || hdr_memory[i][32]) begin
         fail($sformatf("case %s hdr line %0d is unknown or a status word", name, i));
@@ -417,6 +418,8 @@
   bit pending_length = 1'b0;
   bit pending_bitstream = 1'b0;
 
+`include "truncation.svh"
+
   function automatic void new_epoch();
     expected_hdr.delete();
     expected_coef.delete();
@@ -431,6 +434,7 @@
     pending_discards = 0;
     pending_length = 1'b0;
     pending_bitstream = 1'b0;
+    pending_truncated = 1'b0;
   endfunction
 
   function automatic void expect_nal(case_data c, int n);
@@ -483,6 +487,7 @@
     status_item_t s;
     int discards = pending_discards > 65535 ? 65535 : pending_discards;
     s.word = {pending_bitstream, 1'b0, pending_length, halted, waiting, 11'd0, 16'(discards)};
+    s.word[26] = take_truncated();
     s.mask = '1;
     if (length_pair != 0) s.mask[29] = 1'b0;
     s.min_position = min_position;
@@ -1085,6 +1090,7 @@
     if (task_packet >= 0) send_packet(c.packets[task_packet].head, c.packets[task_packet].body);
     else send_packet(header(T_TASK, 31, 0), none);
     pending_bitstream = 1'b1;
+    pending_truncated = errors_truncation(c, 0);
     core_state = CORE_SYNC;
     send_packet(header(T_STATUS, 0, 0), none);
     expect_reply(build_position, build_position, 1'b0, 1'b1);
@@ -1111,6 +1117,7 @@
     end
     expect_barrier();
     pending_bitstream = 1'b1;
+    pending_truncated = errors_truncation(c, 1);
     core_state = CORE_SYNC;
     send_packet(header(T_STATUS, 0, 0), none);
     expect_reply(build_position, build_position, 1'b0, 1'b1);
@@ -1458,6 +1465,7 @@
     send_cut_slice(c, slice);
     send_bad_slice(c, slice);
     send_status_after_sync();
+    send_truncation_cases();
     send_case(corner);
 
     // discard count saturates, then restarts from zero
--- /dev/null
+++ b/tb/truncation.svh
@@ -0,0 +1,111 @@
+  // truncation flag, status reply bit 26
+  localparam bit [31:0] TRUNCATED = 32'h0400_0000;
+  localparam int TRUNCATION_WORDS = 1024;
+  localparam string TRUNCATION_CASE = "tests/cases/tb_truncation/";
+
+  // files are read into 36-bit words over this mark, since verilator has no unknown value to test for
+  localparam bit [35:0] NO_WORD = 36'hF_0000_0000;
+
+  bit pending_truncated = 1'b0;
+  logic [35:0] truncation_counts [4];
+  logic [35:0] truncation_stream [TRUNCATION_WORDS];
+  logic [35:0] truncation_port [TRUNCATION_WORDS];
+  bit errors_loaded = 1'b0;
+  bit [1:0] errors_truncated = '0;
+
+  function automatic bit take_truncated();
+    bit flag = pending_truncated;
+    pending_truncated = 1'b0;
+    return flag;
+  endfunction
+
+  function automatic bit read_counts(string path, int lines);
+    if (!file_exists(path)) begin
+      fail($sformatf("%s is missing", path));
+      return 1'b0;
+    end
+    foreach (truncation_counts[i]) truncation_counts[i] = NO_WORD;
+    $readmemh(path, truncation_counts);
+    for (int i = 0; i < lines; i++) begin
+      if (truncation_counts[i] == NO_WORD) begin
+        fail($sformatf("%s has %0d lines, expected %0d", path, i, lines));
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // the closing reply of a program case takes the A1 model's word
+  function automatic void load_truncation_status(case_data c);
+    string path = {"tests/cases/", c.name, "/status_a1.hex"};
+    if (!c.has_status || !read_counts(path, 1)) return;
+    if ((truncation_counts[0][31:0] & ~TRUNCATED) != c.status_word) begin
+      fail($sformatf("case %s: A1 status %08h and status %08h differ beyond bit 26", c.name, truncation_counts[0][31:0],
+                     c.status_word));
+      return;
+    end
+    c.status_word = truncation_counts[0][31:0];
+  endfunction
+
+  // bit 26 of the replies after the cut slice (0) and the slice with cleared words (1) of test=errors
+  function automatic bit errors_truncation(case_data c, int index);
+    if (!errors_loaded) begin
+      if (!read_counts({TRUNCATION_CASE, "errors.hex"}, 4)) return 1'b0;
+      if (int'(truncation_counts[0]) != c.hdr.size() || int'(truncation_counts[1]) != c.coef.size()) begin
+        fail($sformatf("errors.hex was made for a case of %0d header and %0d coefficient words, not %s",
+                       truncation_counts[0], truncation_counts[1], c.name));
+        return 1'b0;
+      end
+      errors_truncated = {truncation_counts[3][26], truncation_counts[2][26]};
+      errors_loaded = 1'b1;
+    end
+    return errors_truncated[index];
+  endfunction
+
+  // directed cases: the stream goes out as written, and the header port must give the model's words in order
+  function automatic void send_truncation_cases();
+    hdr_item_t h;
+    status_item_t s;
+    int stream_words;
+    int port_words;
+    int replies = 0;
+    if (!read_counts({TRUNCATION_CASE, "count.hex"}, 2)) return;
+    stream_words = int'(truncation_counts[0]);
+    port_words = int'(truncation_counts[1]);
+    if (stream_words < 1 || port_words < 1 || stream_words >= TRUNCATION_WORDS || port_words >= TRUNCATION_WORDS) begin
+      fail($sformatf("tb_truncation: %0d stream and %0d port words do not fit the bench memories", stream_words, port_words));
+      return;
+    end
+    foreach (truncation_stream[i]) truncation_stream[i] = NO_WORD;
+    foreach (truncation_port[i]) truncation_port[i] = NO_WORD;
+    $readmemh({TRUNCATION_CASE, "stream.hex"}, truncation_stream);
+    $readmemh({TRUNCATION_CASE, "port.hex"}, truncation_port);
+    if (truncation_stream[stream_words - 1] == NO_WORD || truncation_port[port_words - 1] == NO_WORD ||
+        truncation_stream[stream_words] != NO_WORD || truncation_port[port_words] != NO_WORD) begin
+      fail("tb_truncation: stream or port file does not match its counts");
+      return;
+    end
+
+    for (int i = 0; i < port_words; i++) begin
+      if (truncation_port[i][32]) begin
+        s.word = truncation_port[i][31:0];
+        s.mask = '1;
+        s.min_position = build_position;
+        s.max_position = build_position;
+        s.add_junk = 1'b0;
+        s.length_pair = 2'd0;
+        expected_status.push_back(s);
+        status_pushed++;
+        replies++;
+      end else begin
+        h.barrier = 1'b0;
+        h.word = truncation_port[i][31:0];
+        expected_hdr.push_back(h);
+        build_position++;
+      end
+    end
+    for (int i = 0; i < stream_words; i++) send_word(truncation_stream[i][31:0]);
+    core_state = CORE_SYNC;
+    $display("case tb_truncation: %0d stream words, %0d header words, %0d replies", stream_words,
+             port_words - replies, replies);
+  endfunction
