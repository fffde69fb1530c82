--- a/tb/jambolan_vld_tb.sv
+++ b/tb/jambolan_vld_tb.sv
@@ -1567,9 +1567,10 @@
     string names[$] = '{"tb_loops", "tb_loop_table", "tb_registers", "tb_illegal", "tb_memory", "tb_holds", "tb_symbols",
                             "tb_latency",
                             "tb_bad_codes", "tb_residual", "tb_coef_copy", "tb_window", "tb_empty_end",
-                            "tb_empty_slice", "tb_bypass", "tb_timing", "tb_loop_nest", "tb_crossings"};
+                            "tb_empty_slice", "tb_bypass", "tb_timing", "tb_loop_nest", "tb_e_crossings",
+                            "tb_e_far", "tb_e_loops", "tb_e_wrap"};
     string timed[$] = '{"tb_loops", "tb_registers", "tb_memory", "tb_bypass", "tb_timing", "tb_loop_nest",
-                        "tb_crossings"};
+                        "tb_e_crossings", "tb_e_far", "tb_e_loops", "tb_e_wrap"};
     case_data cases[$];
     bit [31:0] none[$];
     int base[$];
