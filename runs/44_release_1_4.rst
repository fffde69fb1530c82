Run 44: release 1.4
===================

A clean clone of commit 5669f63 with an empty ``build/`` ran ``make
release``: ``make check-base``, revision A from synthesis to GDS with its
own checks and sign-off, A1's stage, checks and sign-off, B's ECO, checks
and sign-off, C's flow with its ECO stage, checks and sign-off, D's flow
with its ECO stage, checks and sign-off, all under the release bars, then
``make check-base-c``, ``make check-base-d`` and the views of the five
revisions, in 65 minutes. Nothing failed. Continuous integration ran on
another clean clone of the same commit at the same time and passed
(19 steps, 11 minutes).

.. code-block:: text

   sha256sum --check runs/revision_a.sha256
   build/backend/route/jambolan_vld.odb: OK
   build/backend/route/jambolan_vld.def: OK
   build/backend/route/jambolan_vld.v: OK
   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c: 30 passed; not applicable: lock, frozen, levels, faults
   clk_core register skew 0.154 ns, at most 0.150
   SIGNOFF PASS jambolan_vld-d: 30 passed; not applicable: lock, frozen, levels, faults
   clk_core register skew 0.208 ns, at most 0.150
   sha256sum --check runs/revision_c.sha256
   build/c/backend/eco/jambolan_vld.odb: OK
   build/c/backend/eco/jambolan_vld.def: OK
   build/c/backend/eco/jambolan_vld.v: OK
   sha256sum --check runs/revision_d.sha256
   build/d/backend/eco/jambolan_vld.odb: OK
   build/d/backend/eco/jambolan_vld.def: OK
   build/d/backend/eco/jambolan_vld.v: OK

The clone had no lock folder beside it, so ``lock`` had nothing to compare
(the working checkout's ``signoff lock`` passed with D's locked limits
copied in). A's routed database, DEF and netlist were byte-identical to
those recorded at the base's sign-off (run 35), C's final ones to those of
run 40 and D's to those of run 43, so all were rebuilt from committed
files alone, and the settings that D added left A's and C's results
unchanged. Each revision's figures matched ``runs/signoff.csv``
(``record`` passed for all five). The register skews of C and D miss
0.15 ns and stand in ``signoff/pending``.

The own checks passed on the way: the spare check on A, on A1 with its
used spares exempt, on C and on D; the scan shift through every chain of
A, A1, C and D; the four-state reset check on A's RTL and on A1's and C's
copies; the latency check on A's RTL, on C's copy and on A1's copy for D;
hold-buffer area; no TopMetal2 shape; SRAM input hold at 60 ps; the ECO
cell reports; the equivalence of A1's, B's, C's and D's netlists; both
power grids against their starts; ``make mask-diff-a1``; and the
comparison of C's LEF with A's, of A1's with A's and of B's with A1's,
without the pins' antenna areas. D's LEF is its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - A1
     - B
     - C
     - D
   * - Period (ns)
     - 8.474
     - 8.474
     - 8.474
     - 7.692
     - 8.474
   * - Setup (ns)
     - +0.727
     - +0.727
     - +0.727
     - +0.314
     - +0.546
   * - Hold, func fast (ns)
     - +0.087
     - +0.087
     - +0.070
     - +0.067
     - +0.079
   * - Power at the workload (mW)
     - 34.49
     - 34.49
     - 34.49
     - 38.76
     - 34.93
   * - ``clk_core`` register skew (ns)
     - 0.223
     - 0.223
     - 0.223
     - 0.154
     - 0.208
