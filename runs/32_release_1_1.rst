Run 32: release 1.1
===================

A clean clone of commit c3fc592, with an empty ``build/``, ran ``make
release``. Both sign-offs passed under the release bars, and the views
then stopped at the comparison of B's LEF with A's (26 minutes): B's ECO
buffers had rerouted port nets, so the antenna areas of those pins
differed, while pins and outline were equal. The comparison now leaves
the antenna lines out (commit 8f05457).

A clean clone of commit 8f05457, with an empty ``build/``, ran ``make
release`` once: the flow of revision A from synthesis to GDS, the
project's own checks, ``signoff run`` with the release bars on A,
revision B's ECO and its checks, ``signoff run`` with the release bars on
B, and the views of both revisions with their timing reports. It took
24 minutes.

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-b: 31 passed; not applicable: rebuilt, levels, faults

Both sign-offs passed ``record`` (16 of 16 figures within 2% of
``runs/signoff.csv``, written by run 31). Every figure of revision A
equalled run 31's but for the mutants: 26 of 30 over all modules, since
the proof of mutant 8 did not finish this time, and 17 of 20 in control
logic. Revision B's figures equalled run 31's but for the mutants, 27 of 30 and
17 of 20, because mutant 8 was proved this time: setup +0.668 ns, hold
+0.039 ns (func, fast) and +0.086 ns (shift, fast).

The own checks in the release run:

.. code-block:: text

   hold buffers: 268, 3893.7 um2 of 558124.0 um2 cell area (0.70 %, limit 8.0 %)
   TopMetal2 shapes in jambolan_vld: 0
   SRAM inputs timed: 536, missing hold with 0.06 ns uncertainty at the fast corner: 0
   N/A: no mode sets a clock-path slew limit
   chain 0: 109 flops, 3182 bits, pass
   chain 1: 636 flops, 2655 bits, pass
   chain 2: 636 flops, 2655 bits, pass
   chain 3: 636 flops, 2655 bits, pass
   chain 4: 636 flops, 2655 bits, pass
   chain 5: 636 flops, 2655 bits, pass
   chain 6: 636 flops, 2655 bits, pass
   chain 7: 637 flops, 2654 bits, pass
   scan shift: pass, 8 chains of 4562 flops
   reset check: pass
   fifo latency check: PASS, 12 runs, worst 5 cycles in test=traffic,seed=1
   hold buffers: 283, 4002.6 um2 of 558644.7 um2 cell area (0.72 %, limit 8 %)

The timing reports of the views, on each revision's sign-off parasitics:

.. code-block:: text

   A crossing_bounds.rpt
   bound           limit paths    slack  startpoint                                       endpoint
   write_pointer   8.474    10    7.689  u_stream_in.write_pointer_gray[5]$_DFFE_PP0P_/Q  u_packet.u_write_pointer_sync.fir
   read_pointer    8.474    10    7.703  u_packet.read_pointer_gray[7]$_DFFE_PP0P_/Q      u_stream_in.u_read_pointer_sync.f
   reset           8.474     2    6.791  rst_core_n                                       u_stream_reset.second_stage$_DFF_
   
   A sram_clock_leads.rpt
   pin                                                  clock       arrival     mean     lead
   u_coef_asm.g_bank[0].u_bank.g_256x64.u_macro/A_CLK   clk_core      1.527    1.799    0.273
   u_coef_asm.g_bank[1].u_bank.g_256x64.u_macro/A_CLK   clk_core      1.425    1.799    0.374
   u_fetch.u_bank0.g_512x64.u_macro/A_CLK               clk_core      1.707    1.799    0.092
   u_fetch.u_bank1.g_512x64.u_macro/A_CLK               clk_core      1.704    1.799    0.096
   u_fifo.g_512x32.u_macro/A_CLK                        clk_stream    0.921    0.926    0.005
   u_fifo.g_512x32.u_macro/B_CLK                        clk_core      1.408    1.799    0.391
   u_lsu.u_count.g_256x64.u_macro/A_CLK                 clk_core      1.746    1.799    0.054
   u_lsu.u_param.g_256x32.u_macro/A_CLK                 clk_core      1.433    1.799    0.367
   
   A register_skew.rpt
   clock      registers      min      max   spread     mean  earliest                                         latest
   clk_core        4453    1.721    1.864    0.143    1.799  u_fetch.d_bank0[0]$_DFFE_PP0P_/CLK               u_coef_asm.g_
   clk_stream       109    0.924    0.929    0.005    0.926  u_stream_in.spare_data[4]$_DFFE_PP0P_/CLK        u_stream_in.s
   
   B crossing_bounds.rpt
   bound           limit paths    slack  startpoint                                       endpoint
   write_pointer   8.474    10    7.689  u_stream_in.write_pointer_gray[5]$_DFFE_PP0P_/Q  u_packet.u_write_pointer_sync.fir
   read_pointer    8.474    10    7.703  u_packet.read_pointer_gray[7]$_DFFE_PP0P_/Q      u_stream_in.u_read_pointer_sync.f
   reset           8.474     2    6.791  rst_core_n                                       u_stream_reset.second_stage$_DFF_
   
   B sram_clock_leads.rpt
   pin                                                  clock       arrival     mean     lead
   u_coef_asm.g_bank[0].u_bank.g_256x64.u_macro/A_CLK   clk_core      1.527    1.800    0.273
   u_coef_asm.g_bank[1].u_bank.g_256x64.u_macro/A_CLK   clk_core      1.425    1.800    0.374
   u_fetch.u_bank0.g_512x64.u_macro/A_CLK               clk_core      1.707    1.800    0.092
   u_fetch.u_bank1.g_512x64.u_macro/A_CLK               clk_core      1.704    1.800    0.096
   u_fifo.g_512x32.u_macro/A_CLK                        clk_stream    0.921    0.926    0.005
   u_fifo.g_512x32.u_macro/B_CLK                        clk_core      1.408    1.800    0.391
   u_lsu.u_count.g_256x64.u_macro/A_CLK                 clk_core      1.746    1.800    0.053
   u_lsu.u_param.g_256x32.u_macro/A_CLK                 clk_core      1.433    1.800    0.367
   
   B register_skew.rpt
   clock      registers      min      max   spread     mean  earliest                                         latest
   clk_core        4453    1.721    1.864    0.143    1.800  u_fetch.d_bank0[0]$_DFFE_PP0P_/CLK               u_coef_asm.g_
   clk_stream       109    0.924    0.929    0.005    0.926  u_stream_in.spare_data[4]$_DFFE_PP0P_/CLK        u_stream_in.s

Nothing failed in this run.
