--- a/rtl/jambolan_vld.sv
+++ b/rtl/jambolan_vld.sv
@@ -46,6 +46,7 @@
     logic        pk_word_ready;
     logic        pk_force_end;
     logic        pk_end_only;
+    logic        pk_cut_discard;
 
     logic        core_halted;
     logic        core_in_sync;
@@ -68,6 +69,7 @@
     logic [9:0]  pk_task_addr;
 
     logic        bs_error;
+    logic        bs_truncated;
     logic        bs_error_clear;
     logic        core_illegal;
     logic        illegal_clear;
@@ -204,6 +206,7 @@
         .pk_word_ready      (pk_word_ready),
         .pk_force_end       (pk_force_end),
         .pk_end_only        (pk_end_only),
+        .pk_cut_discard     (pk_cut_discard),
         .core_halted        (core_halted),
         .core_in_sync       (core_in_sync),
         .stop_enter         (stop_enter),
@@ -224,6 +227,7 @@
         .pk_task_idx        (pk_task_idx),
         .pk_task_addr       (pk_task_addr),
         .bs_error           (bs_error),
+        .bs_truncated       (bs_truncated),
         .bs_error_clear     (bs_error_clear),
         .core_illegal       (core_illegal),
         .illegal_clear      (illegal_clear),
@@ -398,6 +402,7 @@
         .pk_word_ready  (pk_word_ready),
         .pk_force_end   (pk_force_end),
         .pk_end_only    (pk_end_only),
+        .pk_cut_discard (pk_cut_discard),
         .bs_flush       (bs_flush),
         .d_bs_op        (d_bs_op),
         .d_bs_n         (d_bs_n),
@@ -407,6 +412,7 @@
         .e_bs_opa       (e_bs_opa),
         .m_bs_value     (m_bs_value),
         .bs_error       (bs_error),
+        .bs_truncated   (bs_truncated),
         .bs_error_clear (bs_error_clear),
         .bs_asm_clear   (bs_asm_clear),
         .bs_asm_push    (bs_asm_push),
--- a/rtl/jvld_bitstream.sv
+++ b/rtl/jvld_bitstream.sv
@@ -11,6 +11,7 @@
     output logic        pk_word_ready,
     input  logic        pk_force_end,
     input  logic        pk_end_only,
+    input  logic        pk_cut_discard,
     input  logic        bs_flush,
 
     // core
@@ -22,6 +23,7 @@
     input  logic [31:0] e_bs_opa,
     output logic [31:0] m_bs_value,
     output logic        bs_error,
+    output logic        bs_truncated,
     input  logic        bs_error_clear,
 
     // coefficient assembler, m stage
@@ -909,6 +911,7 @@
     logic        endwin_q;
     logic [6:0]  lb_q;
     logic        err_q;
+    logic        trunc_q;
 
     // residual block state
     logic [4:0]  tc_q;        // TotalCoeff
@@ -1301,8 +1304,10 @@
             endwin_q   <= 1'b0;
             lb_q       <= '0;
             err_q      <= 1'b0;
+            trunc_q    <= 1'b0;
         end else begin
-            err_q <= (err_q & ~bs_error_clear) | e_err | pk_force_end;
+            err_q <= (err_q & ~bs_error_clear) | e_err | pk_force_end | pk_cut_discard;
+            trunc_q <= (trunc_q & ~bs_error_clear) | under | pk_force_end | pk_cut_discard;
             if (bs_flush) begin
                 win_q      <= '0;
                 cnt_q      <= '0;
@@ -1478,6 +1483,7 @@
     assign bs_asm_pos    = m_pos_q;
     assign bs_asm_raster = m_raster_q;
     assign bs_error      = err_q;
+    assign bs_truncated  = trunc_q;
 
     logic unused_ok;
     assign unused_ok = &{1'b0, scan_en};
--- a/rtl/jvld_packet.sv
+++ b/rtl/jvld_packet.sv
@@ -15,6 +15,7 @@
     input  logic        pk_word_ready,
     output logic        pk_force_end,
     output logic        pk_end_only,
+    output logic        pk_cut_discard,
 
     input  logic        core_halted,
     input  logic        core_in_sync,
@@ -40,6 +41,7 @@
     output logic [9:0]  pk_task_addr,
 
     input  logic        bs_error,
+    input  logic        bs_truncated,
     output logic        bs_error_clear,
     input  logic        core_illegal,
     output logic        illegal_clear,
@@ -182,6 +184,10 @@
     assign cut_off = (state == HEADER) & word_valid & ~stop_enter & is_config &
                      (in_slice | (bits_wait & window_clean));
 
+    // a cut of a slice that the program has left with sync or halt sets the
+    // error and truncation flags at once; the window has no end to mark
+    assign pk_cut_discard = cut_off & discard;
+
     always_comb begin
         header_accept = 1'b1;
         if (is_bits) begin
@@ -217,7 +223,7 @@
     assign status_fire = (state == HEADER) & consume & is_status;
     assign pk_status_valid = status_fire;
     assign pk_status_data = {bs_error, core_illegal, length_error, core_halted, core_in_sync,
-                             11'd0, discard_count};
+                             bs_truncated, 10'd0, discard_count};
     assign bs_error_clear = status_fire;
     assign illegal_clear = status_fire;
 
