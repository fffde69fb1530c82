--- a/rtl/jambolan_vld.sv
+++ b/rtl/jambolan_vld.sv
@@ -53,20 +53,20 @@
     logic        stop_enter;
     logic        d_bits_wait;
     logic        pk_start;
-    logic [9:0]  pk_start_pc;
+    logic [10:0] pk_start_pc;
     logic        pk_release;
     logic        pk_prog_we;
-    logic [9:0]  pk_prog_addr;
+    logic [10:0] pk_prog_addr;
     logic [63:0] pk_prog_data;
     logic        pk_loop_we;
     logic [1:0]  pk_loop_idx;
-    logic [9:0]  pk_loop_start;
-    logic [9:0]  pk_loop_end;
+    logic [10:0] pk_loop_start;
+    logic [10:0] pk_loop_end;
     logic [15:0] pk_loop_count;
     logic        pk_loop_clear;
     logic        pk_task_we;
     logic [4:0]  pk_task_idx;
-    logic [9:0]  pk_task_addr;
+    logic [10:0] pk_task_addr;
 
     logic        bs_error;
     logic        bs_truncated;
@@ -82,7 +82,7 @@
 
     logic        d_hold;
     logic        d_valid;
-    logic [9:0]  d_pc;
+    logic [10:0] d_pc;
     logic [63:0] d_bank0;
     logic [63:0] d_bank1;
     logic        e_redirect;
@@ -92,8 +92,8 @@
     logic        e_loop;
     logic        e_sync;
     logic        e_halt;
-    logic [9:0]  e_target;
-    logic [9:0]  e_pc_next;
+    logic [10:0] e_target;
+    logic [10:0] e_pc_next;
     logic        loop_overflow;
 
     logic [3:0][5:0]  rf_read_address;
--- a/rtl/jvld_decode.sv
+++ b/rtl/jvld_decode.sv
@@ -5,7 +5,7 @@
     input  logic             rst_n,
 
     input  logic             d_valid,
-    input  logic [9:0]       d_pc,
+    input  logic [10:0]      d_pc,
     input  logic [63:0]      d_bank0,
     input  logic [63:0]      d_bank1,
     output logic             d_hold,
@@ -17,8 +17,8 @@
     output logic             e_loop,
     output logic             e_sync,
     output logic             e_halt,
-    output logic [9:0]       e_target,
-    output logic [9:0]       e_pc_next,
+    output logic [10:0]      e_target,
+    output logic [10:0]      e_pc_next,
     input  logic             loop_overflow,
 
     output logic [3:0][5:0]  rf_read_address,
@@ -114,7 +114,7 @@
     logic [1:0][5:0]  spec_b;
     logic             memory_clash;
     logic             d_illegal;
-    logic [9:0]       d_pc_next;
+    logic [10:0]      d_pc_next;
 
     logic             d_branch;
     logic             d_jump;
@@ -160,10 +160,10 @@
     logic [1:0][31:0] r_value;
 
     // bank select
-    assign bundle = d_pc[9] ? d_bank1 : d_bank0;
+    assign bundle = d_pc[10] ? d_bank1 : d_bank0;
     assign word[0] = bundle[63:32];
     assign word[1] = bundle[31:0];
-    assign d_pc_next = d_pc + 10'd1;
+    assign d_pc_next = d_pc + 11'd1;
 
     // slot decode
     always_comb begin
@@ -240,7 +240,7 @@
                     OP_JAL: begin
                         func[slot] = FUNC_ADD;
                         b_immediate[slot] = 1'b1;
-                        immediate[slot] = {22'd0, d_pc_next};
+                        immediate[slot] = {21'd0, d_pc_next};
                         writes[slot] = 1'b1;
                     end
                     OP_JR, OP_TASK, OP_LOOP: begin
@@ -394,7 +394,7 @@
             e_func1 <= legal[1] ? func[1] : 4'h0;
             e_offset0 <= word[0][7:0];
             e_offset1 <= word[1][7:0];
-            e_target <= word[0][9:0];
+            e_target <= word[0][10:0];
             e_pc_next <= d_pc_next;
             e_bs_imm <= word[0][5:0];
         end
--- a/rtl/jvld_fetch.sv
+++ b/rtl/jvld_fetch.sv
@@ -4,26 +4,26 @@
     input  logic        scan_en,
 
     input  logic        pk_prog_we,
-    input  logic [9:0]  pk_prog_addr,
+    input  logic [10:0] pk_prog_addr,
     input  logic [63:0] pk_prog_data,
     input  logic        pk_loop_we,
     input  logic [1:0]  pk_loop_idx,
-    input  logic [9:0]  pk_loop_start,
-    input  logic [9:0]  pk_loop_end,
+    input  logic [10:0] pk_loop_start,
+    input  logic [10:0] pk_loop_end,
     input  logic [15:0] pk_loop_count,
     input  logic        pk_loop_clear,
     input  logic        pk_task_we,
     input  logic [4:0]  pk_task_idx,
-    input  logic [9:0]  pk_task_addr,
+    input  logic [10:0] pk_task_addr,
     input  logic        pk_start,
-    input  logic [9:0]  pk_start_pc,
+    input  logic [10:0] pk_start_pc,
     input  logic        pk_release,
     output logic        core_halted,
     output logic        core_in_sync,
 
     input  logic        d_hold,
     output logic        d_valid,
-    output logic [9:0]  d_pc,
+    output logic [10:0] d_pc,
     output logic [63:0] d_bank0,
     output logic [63:0] d_bank1,
 
@@ -34,15 +34,15 @@
     input  logic        e_loop,
     input  logic        e_sync,
     input  logic        e_halt,
-    input  logic [9:0]  e_target,
-    input  logic [9:0]  e_pc_next,
+    input  logic [10:0] e_target,
+    input  logic [10:0] e_pc_next,
     input  logic [31:0] e_opa,
     output logic        loop_overflow
 );
 
     typedef struct packed {
-        logic [3:0][9:0]  start;
-        logic [3:0][9:0]  last;
+        logic [3:0][10:0] start;
+        logic [3:0][10:0] last;
         logic [3:0][15:0] count;
         logic [2:0]       depth;
     } loop_stack_t;
@@ -53,7 +53,7 @@
     } loop_tag_t;
 
     // loop end check through every level
-    function automatic loop_tag_t loop_check(input logic [9:0] address, input logic [3:0][9:0] last,
+    function automatic loop_tag_t loop_check(input logic [10:0] address, input logic [3:0][10:0] last,
                                              input logic [3:0][15:0] count, input logic [2:0] depth);
         loop_tag_t tag;
         logic      checking;
@@ -86,21 +86,21 @@
         return next;
     endfunction
 
-    logic [9:0]   next_pc;
+    logic [10:0]  next_pc;
     logic         running;
     logic         squash;
     logic         hold;
     logic         stopping;
     logic         fetch_new;
     logic         fetch_sequential;
-    logic [8:0]   fetch_address;
+    logic [9:0]   fetch_address;
     logic [1:0]   bank_read;
     logic [1:0]   bank_write;
     logic [1:0]   bank_enable;
     logic [63:0]  bank0_data;
     logic [63:0]  bank1_data;
 
-    logic [9:0]   f2_pc;
+    logic [10:0]  f2_pc;
     logic         f2_valid;
     loop_tag_t    f2_tag;
     loop_tag_t    d_tag;
@@ -111,19 +111,19 @@
     loop_stack_t  committed_after;
     loop_tag_t    sequential_tag;
     loop_tag_t    redirect_tag;
-    logic [9:0]   sequential_back;
-    logic [9:0]   redirect_back;
-    logic [9:0]   sequential_pc;
-    logic [9:0]   redirect_pc;
+    logic [10:0]  sequential_back;
+    logic [10:0]  redirect_back;
+    logic [10:0]  sequential_pc;
+    logic [10:0]  redirect_pc;
     loop_stack_t  sequential_stack;
     loop_stack_t  redirect_stack;
-    logic [9:0]   lookup_address;
+    logic [10:0]  lookup_address;
     loop_tag_t    lookup_tag;
 
-    logic [31:0][9:0] task_table;
+    logic [31:0][10:0] task_table;
     logic         count_zero;
     logic [15:0]  count_value;
-    logic [9:0]   target;
+    logic [10:0]  target;
 
     assign running = ~core_halted & ~core_in_sync;
     assign squash = e_redirect;
@@ -155,11 +155,11 @@
     // redirect target
     always_comb begin
         if (e_jr) begin
-            target = e_opa[9:0];
+            target = e_opa[10:0];
         end else if (e_task) begin
             target = task_table[e_opa[4:0]];
         end else if (e_loop && count_zero) begin
-            target = e_target + 10'd1;
+            target = e_target + 11'd1;
         end else if (e_loop || e_sync || e_halt) begin
             target = e_pc_next;
         end else begin
@@ -184,9 +184,9 @@
         end
     end
 
-    assign sequential_pc = sequential_tag.back ? sequential_back : next_pc + 10'd1;
+    assign sequential_pc = sequential_tag.back ? sequential_back : next_pc + 11'd1;
     assign redirect_pc = stopping ? target :
-                         redirect_tag.back ? redirect_back : target + 10'd1;
+                         redirect_tag.back ? redirect_back : target + 11'd1;
     assign sequential_stack = loop_apply(speculative, sequential_tag);
     assign redirect_stack = stopping ? committed_after : loop_apply(committed_after, redirect_tag);
 
@@ -234,24 +234,24 @@
     // reaches the macro enables.
     always_comb begin
         if (pk_prog_we) begin
-            fetch_address = pk_prog_addr[8:0];
+            fetch_address = pk_prog_addr[9:0];
         end else if (squash) begin
-            fetch_address = target[8:0];
+            fetch_address = target[9:0];
         end else if (d_hold) begin
-            fetch_address = f2_pc[8:0];
+            fetch_address = f2_pc[9:0];
         end else begin
-            fetch_address = next_pc[8:0];
+            fetch_address = next_pc[9:0];
         end
     end
 
-    assign bank_read[0] = running & (~next_pc[9] | ~f2_pc[9] | e_may_redirect);
-    assign bank_read[1] = running & (next_pc[9] | f2_pc[9] | e_may_redirect);
-    assign bank_write[0] = pk_prog_we & ~pk_prog_addr[9];
-    assign bank_write[1] = pk_prog_we & pk_prog_addr[9];
+    assign bank_read[0] = running & (~next_pc[10] | ~f2_pc[10] | e_may_redirect);
+    assign bank_read[1] = running & (next_pc[10] | f2_pc[10] | e_may_redirect);
+    assign bank_write[0] = pk_prog_we & ~pk_prog_addr[10];
+    assign bank_write[1] = pk_prog_we & pk_prog_addr[10];
     assign bank_enable = bank_read | bank_write;
 
     jvld_sram_1p #(
-        .WORDS (512),
+        .WORDS (1024),
         .BITS  (64)
     ) u_bank0 (
         .clk        (clk),
@@ -265,7 +265,7 @@
     );
 
     jvld_sram_1p #(
-        .WORDS (512),
+        .WORDS (1024),
         .BITS  (64)
     ) u_bank1 (
         .clk        (clk),
@@ -377,7 +377,7 @@
     // task table, one clock gate an entry
     for (genvar entry = 0; entry < 32; entry++) begin : g_task
         logic       gated_clk;
-        logic [9:0] value;
+        logic [10:0] value;
 
         jvld_clock_gate u_gate (
             .clk       (clk),
--- a/rtl/jvld_packet.sv
+++ b/rtl/jvld_packet.sv
@@ -22,23 +22,23 @@
     input  logic        stop_enter,
     input  logic        d_bits_wait,
     output logic        pk_start,
-    output logic [9:0]  pk_start_pc,
+    output logic [10:0] pk_start_pc,
     output logic        pk_release,
 
     output logic        pk_prog_we,
-    output logic [9:0]  pk_prog_addr,
+    output logic [10:0] pk_prog_addr,
     output logic [63:0] pk_prog_data,
 
     output logic        pk_loop_we,
     output logic [1:0]  pk_loop_idx,
-    output logic [9:0]  pk_loop_start,
-    output logic [9:0]  pk_loop_end,
+    output logic [10:0] pk_loop_start,
+    output logic [10:0] pk_loop_end,
     output logic [15:0] pk_loop_count,
     output logic        pk_loop_clear,
 
     output logic        pk_task_we,
     output logic [4:0]  pk_task_idx,
-    output logic [9:0]  pk_task_addr,
+    output logic [10:0] pk_task_addr,
 
     input  logic        bs_error,
     input  logic        bs_truncated,
@@ -95,7 +95,7 @@
     logic        is_idle;
     logic        sync_ok;
     logic [3:0]  header_type;
-    logic [9:0]  argument;
+    logic [10:0] argument;
     logic        end_mark;
     logic [7:0]  length;
     logic        is_bits;
@@ -160,7 +160,7 @@
     assign is_idle = (pk_word == 32'd0);
     assign sync_ok = (pk_word[31:24] == SYNC_CODE);
     assign header_type = pk_word[23:20];
-    assign argument = pk_word[17:8];
+    assign argument = pk_word[18:8];
     assign end_mark = pk_word[19];
     assign length = pk_word[7:0];
 
@@ -330,7 +330,7 @@
                         end else if (is_config) begin
                             if (header_type == TYPE_START) begin
                                 pk_start <= 1'b1;
-                                pk_start_pc <= argument[9:0];
+                                pk_start_pc <= argument;
                                 if (length != 8'd0) begin
                                     state <= SKIP;
                                 end
@@ -394,7 +394,7 @@
             pk_task_we <= 1'b0;
 
             if (pk_prog_we) begin
-                pk_prog_addr <= pk_prog_addr + 10'd1;
+                pk_prog_addr <= pk_prog_addr + 11'd1;
             end
             if (pk_loop_we) begin
                 pk_loop_idx <= pk_loop_idx + 2'd1;
@@ -404,7 +404,7 @@
             end
 
             if (state == HEADER && consume && is_config) begin
-                pk_prog_addr <= argument[9:0];
+                pk_prog_addr <= argument;
                 pk_loop_idx <= argument[1:0];
                 pk_task_idx <= argument[4:0];
             end
@@ -422,8 +422,8 @@
 
                     LOOP: begin
                         if (!phase) begin
-                            pk_loop_start <= pk_word[9:0];
-                            pk_loop_end <= pk_word[19:10];
+                            pk_loop_start <= {pk_word[20], pk_word[9:0]};
+                            pk_loop_end <= {pk_word[21], pk_word[19:10]};
                         end else begin
                             pk_loop_count <= pk_word[15:0];
                             pk_loop_we <= 1'b1;
@@ -431,7 +431,7 @@
                     end
 
                     TASK: begin
-                        pk_task_addr <= pk_word[9:0];
+                        pk_task_addr <= pk_word[10:0];
                         pk_task_we <= 1'b1;
                     end
 
--- a/rtl/jvld_sram_1p.sv
+++ b/rtl/jvld_sram_1p.sv
@@ -39,6 +39,26 @@
                 .A_BIST_DIN  ({BITS{1'b0}}),
                 .A_BIST_BM   ({BITS{1'b0}})
             );
+        end else if (WORDS == 1024 && BITS == 64) begin : g_1024x64
+            RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+                .A_CLK       (clk),
+                .A_MEN       (macro_enable),
+                .A_WEN       (write),
+                .A_REN       (~write),
+                .A_ADDR      (address),
+                .A_DIN       (write_data),
+                .A_DLY       (1'b1),
+                .A_DOUT      (read_data),
+                .A_BM        (write_mask),
+                .A_BIST_CLK  (1'b0),
+                .A_BIST_EN   (1'b0),
+                .A_BIST_MEN  (1'b0),
+                .A_BIST_WEN  (1'b0),
+                .A_BIST_REN  (1'b0),
+                .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
+                .A_BIST_DIN  ({BITS{1'b0}}),
+                .A_BIST_BM   ({BITS{1'b0}})
+            );
         end else if (WORDS == 256 && BITS == 32) begin : g_256x32
             RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                 .A_CLK       (clk),
