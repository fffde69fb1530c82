--- a/rtl/jambolan_vld.sv
+++ b/rtl/jambolan_vld.sv
@@ -67,6 +67,7 @@
     logic [9:0]  pk_task_addr;
 
     logic        bs_error;
+    logic        bs_truncated;
     logic        bs_error_clear;
     logic        core_illegal;
     logic        illegal_clear;
@@ -222,6 +223,7 @@
         .pk_task_idx        (pk_task_idx),
         .pk_task_addr       (pk_task_addr),
         .bs_error           (bs_error),
+        .bs_truncated       (bs_truncated),
         .bs_error_clear     (bs_error_clear),
         .core_illegal       (core_illegal),
         .illegal_clear      (illegal_clear),
@@ -404,6 +406,7 @@
         .e_bs_opa       (e_bs_opa),
         .m_bs_value     (m_bs_value),
         .bs_error       (bs_error),
+        .bs_truncated   (bs_truncated),
         .bs_error_clear (bs_error_clear),
         .bs_asm_clear   (bs_asm_clear),
         .bs_asm_push    (bs_asm_push),
--- a/rtl/jvld_bitstream.sv
+++ b/rtl/jvld_bitstream.sv
@@ -22,6 +22,7 @@
     input  logic [31:0] e_bs_opa,
     output logic [31:0] m_bs_value,
     output logic        bs_error,
+    output logic        bs_truncated,
     input  logic        bs_error_clear,
 
     // coefficient assembler, m stage
@@ -909,6 +910,7 @@
     logic        endwin_q;
     logic [6:0]  lb_q;
     logic        err_q;
+    logic        trunc_q;
 
     // residual block state
     logic [4:0]  tc_q;        // TotalCoeff
@@ -1301,8 +1303,10 @@
             endwin_q   <= 1'b0;
             lb_q       <= '0;
             err_q      <= 1'b0;
+            trunc_q    <= 1'b0;
         end else begin
             err_q <= (err_q & ~bs_error_clear) | e_err | pk_force_end;
+            trunc_q <= (trunc_q & ~bs_error_clear) | under | pk_force_end;
             if (bs_flush) begin
                 win_q      <= '0;
                 cnt_q      <= '0;
@@ -1478,6 +1482,7 @@
     assign bs_asm_pos    = m_pos_q;
     assign bs_asm_raster = m_raster_q;
     assign bs_error      = err_q;
+    assign bs_truncated  = trunc_q;
 
     logic unused_ok;
     assign unused_ok = &{1'b0, scan_en};
--- a/rtl/jvld_packet.sv
+++ b/rtl/jvld_packet.sv
@@ -39,6 +39,7 @@
     output logic [9:0]  pk_task_addr,
 
     input  logic        bs_error,
+    input  logic        bs_truncated,
     output logic        bs_error_clear,
     input  logic        core_illegal,
     output logic        illegal_clear,
@@ -210,7 +211,7 @@
     assign status_fire = (state == HEADER) & consume & is_status;
     assign pk_status_valid = status_fire;
     assign pk_status_data = {bs_error, core_illegal, length_error, core_halted, core_in_sync,
-                             11'd0, discard_count};
+                             bs_truncated, 10'd0, discard_count};
     assign bs_error_clear = status_fire;
     assign illegal_clear = status_fire;
 
