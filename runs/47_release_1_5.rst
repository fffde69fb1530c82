Run 47: release 1.5
===================

A clean clone of commit fb8edc3 with an empty ``build/`` ran ``make
release``: ``make check-base``, revision A from synthesis to GDS with its
own checks and sign-off, A1's stage, checks and sign-off, A2's change-list
check, stage, checks and sign-off, B's ECO, checks and sign-off, C's and
D's flows with their ECO stages, checks and sign-offs, all under the
release bars, then ``make check-base-c``, ``make check-base-d`` and the
views of the six revisions, in 91 minutes (5,433 s). Nothing failed.
Continuous integration ran on another clean clone of the same commit
during the first half of the run and passed (21 steps, 820 s).

.. code-block:: text

   sha256sum --check runs/revision_a.sha256
   build/backend/route/jambolan_vld.odb: OK
   build/backend/route/jambolan_vld.def: OK
   build/backend/route/jambolan_vld.v: OK
   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   the committed change list matches revision A1's layout
   bank enable check: PASS, 13 runs on a2, directed cases seen
   SIGNOFF PASS jambolan_vld-a2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c: 30 passed; not applicable: lock, frozen, levels, faults
   clk_core register skew 0.154 ns, at most 0.150
   SIGNOFF PASS jambolan_vld-d: 30 passed; not applicable: lock, frozen, levels, faults
   clk_core register skew 0.208 ns, at most 0.150
   build/c/backend/eco/jambolan_vld.odb: OK
   build/d/backend/eco/jambolan_vld.odb: OK
   exit 0 after 5433 s

The clone had no lock folder beside it, so ``lock`` had nothing to
compare; the working checkout's ``signoff lock`` passed. A's routed
database, DEF and netlist were byte-identical to those of run 35, C's
final ones to run 40's and D's to run 43's. A2's routed DEF was
byte-identical to run 45's. Each revision's figures matched
``runs/signoff.csv`` (``record`` passed for all six). A2's mutant draw
over all modules caught 26 of 30 with mutant 8 proved equivalent, where
run 46 had stopped on the same draw with that proof unfinished.

A2's sign-off, under the release bars:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 106 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  electrical   19 of 19 items passed, 232 s
   PASS  slack        39 of 39 items passed, 234 s
   PASS  power        4 of 4 items passed, 377 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  drc          3 of 3 items passed, 492 s
   PASS  lvs          13 of 13 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 543 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=27.572 period_ns=8.474 setup_slack_ns=0.72929 hold_slack_ns=0.086527 ...

The own checks passed on the way, now on six revisions: the spare check on
A, on A1 and A2 with their used spares exempt, on C and on D; the scan
shift through every chain of A, A1, A2, C and D, each with all eight SRAM
enables low at every shift edge; the four-state reset check on A's RTL and
on A1's, A2's and C's copies; the latency check on A's RTL, A2's and C's
copies and A1's copy for D; the bank enable check on A2's copy;
hold-buffer area; no TopMetal2 shape; SRAM input hold at 60 ps (536
inputs, none missing, in A, A2, C and D); the ECO cell reports; the
equivalence of A1's, A2's, B's, C's and D's netlists; the power grids
against their starts; ``make mask-diff-a1`` and ``mask-diff-a2`` (against
A and against A1, Metal2 to Metal5 and Via1 to Via4); and the comparison
of A1's, A2's and C's LEF with A's and of B's with A1's, without the pins'
antenna areas.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, A1
     - A2
     - B
     - C
     - D
   * - setup (ns)
     - +0.727
     - +0.729
     - +0.727
     - +0.314
     - +0.546
   * - hold, fast, func (ns)
     - +0.087
     - +0.087
     - +0.070
     - +0.067
     - +0.079
   * - power at the workload (mW)
     - 34.49
     - 27.57
     - 34.49
     - 38.76
     - 34.93

A2's ``A_MEN`` report (``build/a2/views/bank_enable_pins.rpt``, the clock
column is the late arrival at the bank's ``A_CLK`` with derates):

.. code-block:: text

   pin                                          corner   setup_ns    hold_ns     clock_ns transition_ns   limit_ns
   u_fetch.u_bank0.g_512x64.u_macro/A_MEN       slow        2.646      2.134        1.101        0.208     0.5952
   u_fetch.u_bank1.g_512x64.u_macro/A_MEN       slow        3.144      2.050        1.101        0.120     0.5952
   u_fetch.u_bank0.g_512x64.u_macro/A_MEN       fast        6.213      0.716        0.469        0.076       0.38
   u_fetch.u_bank1.g_512x64.u_macro/A_MEN       fast        6.302      0.789        0.468        0.051       0.38

A2's port paths lie within 16 ps of A1's, the least setup +1.851 ns
(``coef_ready``) and the least hold +0.113 ns (``in_data[1]``).
