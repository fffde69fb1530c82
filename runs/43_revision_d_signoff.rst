Run 43: revision D to sign-off
==============================

Revision D was taken from floorplan 3 of run 42 through the clock tree,
routing and C's ECO stage (``make d-eco``), and signed off with its own
checks (``make signoff-d``). The layout tool's figures are on its own
extraction at the slow corner in ``func``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold, fast (ns)
     - Register leaves (ns)
     - Cells, spares left out
   * - clock tree and repair
     - +0.750
     - +0.103
     - 0.139 on the placement estimate, before the repairs
     - 33,508
   * - routing
     - +0.475
     - +0.060
     - 0.27
     - 33,730
   * - ECO stage
     - +0.476
     - +0.081
     - 0.214
     - 33,734

Routing left 2 gcell edges over the adjusted capacity beside coefficient
bank 1's north-west corner and ended with 0 violations and 0 antenna
violations. The ECO stage resized 34 cells, 32 of them on the register
leaves' branches, and added 4.

First sign-off
--------------

The first sign-off of this layout passed every check but ``record``, which
failed because ``runs/signoff.csv`` had no row for ``jambolan_vld-d`` yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jambolan_vld-d: run once with --record, and commit it
   SIGNOFF FAIL jambolan_vld-d (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

A variant with the gated-branch move of run 42 at the routing stage was
signed off next, with its register leaves 0.172 ns apart on the layout
tool's extraction. It failed ``electrical`` on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 311 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst scan_en_buffer_3_1/A 1.717 ns (at most 1.5)

The ``scan_en`` tree's top buffer ``scan_en_buffer_3_1`` stands among its
loads at y 1,501, and the port's net, which the repairs leave whole, runs
1.5 mm to it from the south edge. In that variant the net was routed
longer. Both top buffers were then placed beside the port, so that the
long wire would be a buffer's, but on that placement the ECO stage's
rerouting of the clock nets it had resized left the leaves 0.459 ns apart
and broke hold by 65 ps at the fast corner, in the coefficient channel.
The change was dropped, and the layout above was signed off again with
``--record``.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        39 of 39 items passed, 149 s
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  drc          3 of 3 items passed, 1120 s
   figures: bench_cycles_per_macroblock=148.3 synth_cells=28069 die_area_um2=2.0726e+06 core_area_um2=2.0726e+06 cell_area_um2=5.6422e+05 wire_length_um=2.6381e+06 power_mw=34.931 period_ns=8.474 setup_slack_ns=0.54598 hold_slack_ns=0.079241 timed_endpoints=28518 exceptions=16 excepted_endpoints=9286 max_delays_ns=8.474
   SIGNOFF PASS jambolan_vld-d: 30 passed; not applicable: frozen, levels, faults, record

Own checks: the spare check passed 8 of 8 rules (30 groups, farthest point
192.6 um); the latency check on A1's copy found 5 cycles at worst; the
scan shift passed on 8 chains; the reset check passed; hold buffers take
0.56% of the cell area; the routed netlist is equivalent to A1's RTL and
the ECO's netlist to the routed one register by register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, func
     - +0.546 ns (program bank 0's read into ``u_fetch.d_bank0[26]``)
   * - Hold, func, slow and fast
     - +0.228, +0.079 ns (the FIFO's ``A_DIN[21]``)
   * - Hold, shift, slow and fast
     - +0.274, +0.094 ns
   * - Power at the workload
     - 34.93 mW
   * - Static IR drop
     - 0.064% (``VSS``), 0.062% (``VDD``)
   * - Cell area
     - 564,217 um2
   * - ``clk_core`` register skew (``register_skew.rpt``)
     - 0.208 ns, from 1.576 to 1.784 ns
   * - Port skew, ``clk_core``
     - 0.128 ns (at most 0.5)

The register skew misses the 0.15 ns target. ``signoff/pending`` lists it
as ``d-register-skew``, and ``make d-check-skew`` passes the miss only
while that row is there. The final database's digest is in
``runs/revision_d.sha256``.
