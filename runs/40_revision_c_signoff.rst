Run 40: revision C to sign-off
==============================

C's first sign-off, of the layout that run 39 ended with after the ECO
stage of commit 3366253 (register skew 0.117 ns on the layout tool's
extraction), failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 159.49 ps (at most 150), u_lsu.w_select0[0]$_DFF_PP1_/CLK; 24 of 4605 pins over
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL
   FAIL  gatesim      12 of 24 items passed
   FAIL  equiv        fail registers: 46 of 4563 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail registers: 167 of 4548 registers' next states differ from the RTL: u_coef_asm.g_level[0].buf_value[0], ...
   SIGNOFF FAIL jambolan_vld-c (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir, clocks

The clock tree stage had moved late leaves, and an SRAM tap, to the
nearest net of the tree with the right arrival, and some of those nets lay
behind other clock gates: the registers kept their clock but took another
register group's enable. The check on the candidates asked only that the
net carried ``clk_core``, which a gated net does too. A candidate net must
now lie behind the same clock gates as the pin's own net
(``gating_domain`` in ``flow/backend.tcl``). The slew misses came from the
ECO stage, which had sized 34 leaf drivers down to ``sg13g2_buf_1``; no
tree cell is now sized below drive 2.

The equivalence checker, run on the same netlist against the RTL, had no
answer after 30 minutes and was stopped; on the mended netlist it proved
the routed netlist in seconds. Because the ECO only resizes, adds and
moves cells, its netlist is now proved equal to the routed one register
by register (``tools/eqcheck_netlists.sh``, 1 s), and that check refused a
copy with one NAND2 made an AND2.

The mended layout (commit 0f41e7d) took the leaves' spread at the tree
stage to 0.150 ns with 63 leaf drivers resized, 2 leaves raised and 5
buffers added. The ECO stage then resized 11 cells and added 2, 7 of the
resized on leaf branches; with the one-drive cells barred and the leaves
kept on their own gating branch it left 0.153 ns. The register skew on
sign-off's parasitics is 0.154 ns, 4 ps over the limit, and stands in
``signoff/pending``.

``make signoff-c SIGNOFF_FLAGS=--record`` on commit 0f41e7d signed C off
and wrote its figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS jambolan_vld-c: 30 passed; not applicable: frozen, levels, faults, record
   clk_core register skew 0.154 ns, at most 0.150

The own checks passed on the way: C's LEF equal to A's but for antenna
areas, hold buffers 0.66% of cell area, no TopMetal2 shape, SRAM input
hold at 60 ps, the spare check (8 of 8 rules, 42 groups, farthest point
195.9 um), the scan shift through all eight chains, the four-state reset
check and the latency check (worst 5 cycles) on C's copy, and both
equivalence steps. The digest of C's final database, DEF and netlist (the
ECO stage's) is ``runs/revision_c.sha256``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - A (run 35)
     - C
   * - Period (ns)
     - 8.474
     - 7.692
   * - Setup, func, slow (ns)
     - +0.727
     - +0.314
   * - Hold, func, slow / fast (ns)
     - +0.212 / +0.087
     - +0.211 / +0.067
   * - Hold, shift, slow / fast (ns)
     - +0.336 / +0.104
     - +0.282 / +0.103
   * - ``clk_core`` register skew (ns)
     - 0.223
     - 0.154
   * - Insertion delay, slow (ns)
     - 1.358
     - 1.857
   * - Cell area (um2)
     - 568,078
     - 574,031
   * - Power at the workload (mW)
     - 34.49 (0.292 a MHz)
     - 38.76 (0.298 a MHz)
   * - Static IR drop
     - 0.070%
     - 0.076%

On sign-off's parasitics (``make c-groups-signoff``) the worst path of
each group is:

.. code-block:: text

   group                                 slack    lead   clk_q
   read u_coef_asm.g_bank[0].u_bank      1.572  -0.077   5.478
   read u_coef_asm.g_bank[1].u_bank      1.641  -0.009   5.477
   read u_fetch.u_bank0                  0.843   0.826   6.868
   read u_fetch.u_bank1                  0.466   0.523   6.816
   read u_fifo                           0.715   0.730   6.937
   read u_lsu.u_count                    0.743  -0.156   5.462
   read u_lsu.u_param                    0.631  -0.096   5.461
   redirect into bank address            0.501   u_fetch.d_bank0[53] -> u_bank0/A_ADDR[7]
   other macro inputs                    1.298
   window loop                           0.493
   bypass loop                           0.578
   from input ports                      1.112
   to output ports                       2.248
   crossings                             6.817
   worst overall                         0.314   u_fetch.d_bank0[53] -> u_decode.e_register[113]

The worst path is the decode stage's operand load from the captured
bundle, not a macro read. Bank 1's tap lies 0.708 ns ahead against bank
0's 0.885 ns, so its read has the smaller slack of the two.
