--- a/rtl/jambolan_vld.sv
+++ b/rtl/jambolan_vld.sv
@@ -86,6 +86,7 @@
     logic [63:0] d_bank0;
     logic [63:0] d_bank1;
     logic        e_redirect;
+    logic        e_may_redirect;
     logic        e_jr;
     logic        e_task;
     logic        e_loop;
@@ -264,6 +265,7 @@
         .d_bank0       (d_bank0),
         .d_bank1       (d_bank1),
         .e_redirect    (e_redirect),
+        .e_may_redirect(e_may_redirect),
         .e_jr          (e_jr),
         .e_task        (e_task),
         .e_loop        (e_loop),
@@ -287,6 +289,7 @@
         .d_bank1          (d_bank1),
         .d_hold           (d_hold),
         .e_redirect       (e_redirect),
+        .e_may_redirect   (e_may_redirect),
         .e_jr             (e_jr),
         .e_task           (e_task),
         .e_loop           (e_loop),
--- a/rtl/jvld_decode.sv
+++ b/rtl/jvld_decode.sv
@@ -11,6 +11,7 @@
     output logic             d_hold,
 
     output logic             e_redirect,
+    output logic             e_may_redirect,
     output logic             e_jr,
     output logic             e_task,
     output logic             e_loop,
@@ -465,6 +466,9 @@
                    (e_branch[2] & alu_less0) | (e_branch[3] & ~alu_less0);
 
     assign e_redirect = e_jump | taken;
+    // a bundle in E may redirect: the jump flag or any branch flag, the
+    // compare taken as true, so that only registers reach the bank enables
+    assign e_may_redirect = e_jump | (|e_branch);
 
     // sync and halt both end the slice in progress: the window drops its
     // bits and the parser the rest of the slice's data
--- a/rtl/jvld_fetch.sv
+++ b/rtl/jvld_fetch.sv
@@ -28,6 +28,7 @@
     output logic [63:0] d_bank1,
 
     input  logic        e_redirect,
+    input  logic        e_may_redirect,
     input  logic        e_jr,
     input  logic        e_task,
     input  logic        e_loop,
@@ -93,8 +94,9 @@
     logic         fetch_new;
     logic         fetch_sequential;
     logic [8:0]   fetch_address;
-    logic         bank_on;
+    logic [1:0]   bank_read;
     logic [1:0]   bank_write;
+    logic [1:0]   bank_enable;
     logic [63:0]  bank0_data;
     logic [63:0]  bank1_data;
 
@@ -225,10 +227,11 @@
     // program banks
     // a held bundle is read again from its own address, so the f2 outputs
     // stay valid without relying on the macro keeping its last read.
-    // both banks are enabled in every cycle of a running core, so the macro
-    // enables come from flip-flops and not from the hold or the redirect.
-    // program writes come only while the core is stopped, so they need no
-    // redirect term.
+    // a bank is enabled while the core runs if the next or the f2 address
+    // lies in it (the hold rereads f2's), or if the bundle in E may redirect,
+    // and on a program write if the write address lies in it. Every term
+    // comes from a register, so neither the redirect's compare nor the hold
+    // reaches the macro enables.
     always_comb begin
         if (pk_prog_we) begin
             fetch_address = pk_prog_addr[8:0];
@@ -241,9 +244,11 @@
         end
     end
 
-    assign bank_on = running | pk_prog_we;
+    assign bank_read[0] = running & (~next_pc[9] | ~f2_pc[9] | e_may_redirect);
+    assign bank_read[1] = running & (next_pc[9] | f2_pc[9] | e_may_redirect);
     assign bank_write[0] = pk_prog_we & ~pk_prog_addr[9];
     assign bank_write[1] = pk_prog_we & pk_prog_addr[9];
+    assign bank_enable = bank_read | bank_write;
 
     jvld_sram_1p #(
         .WORDS (512),
@@ -251,7 +256,7 @@
     ) u_bank0 (
         .clk        (clk),
         .scan_en    (scan_en),
-        .enable     (bank_on),
+        .enable     (bank_enable[0]),
         .write      (bank_write[0]),
         .address    (fetch_address),
         .write_data (pk_prog_data),
@@ -265,7 +270,7 @@
     ) u_bank1 (
         .clk        (clk),
         .scan_en    (scan_en),
-        .enable     (bank_on),
+        .enable     (bank_enable[1]),
         .write      (bank_write[1]),
         .address    (fetch_address),
         .write_data (pk_prog_data),
