Run 41: release 1.3
===================

A clean clone of commit a29b351 with an empty ``build/`` ran ``make
release``: ``make check-base``, revision A from synthesis to GDS with its
own checks and sign-off, A1's stage, checks and sign-off, B's ECO, checks
and sign-off, C's flow with its ECO stage, checks and sign-off, all under
the release bars, then ``make check-base-c`` and the views of the four
revisions, in 50 minutes. Nothing failed.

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
   missed, and listed in signoff/pending: c-register-skew  0.154 ns against 0.15 ns ...
   sha256sum --check runs/revision_c.sha256
   build/c/backend/eco/jambolan_vld.odb: OK
   build/c/backend/eco/jambolan_vld.def: OK
   build/c/backend/eco/jambolan_vld.v: OK

The clone had no lock folder beside it, so ``lock`` had nothing to compare
(the working checkout's ``signoff lock`` passed). Revision A's routed
database, DEF and netlist were byte-identical to those recorded at the
base's sign-off (run 35), and C's final database, DEF and netlist to those
recorded at C's sign-off (run 40), so all four were rebuilt from committed
files alone. Each revision's figures matched ``runs/signoff.csv``
(``record`` passed for all four), and every timing, size and power figure
equalled those of runs 35 to 37 and 40. The mutation draws gave 26 of 30
over all modules and 18 of 20 in control logic for each revision.

The own checks passed on the way: the spare check on A, on A1 with its
19 used spares exempt, and on C; the scan shift through every chain of A,
A1 and C; the four-state reset check on A's RTL and on A1's and C's
copies; the latency check on A's RTL and on C's copy; hold-buffer area;
no TopMetal2 shape; SRAM input hold at 60 ps; the ECO cell reports; the
equivalence of A1's, B's and C's netlists; both power grids against their
starts; ``make mask-diff-a1``; and the comparison of C's LEF with A's, of
A1's with A's and of B's with A1's, without the pins' antenna areas. C's
register skew is 0.154 ns against 0.15 ns and stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - A1
     - B
     - C
   * - Period (ns)
     - 8.474
     - 8.474
     - 8.474
     - 7.692
   * - Setup, func, slow (ns)
     - +0.727
     - +0.727
     - +0.727
     - +0.314
   * - Hold, func, fast (ns)
     - +0.087
     - +0.087
     - +0.070
     - +0.067
   * - Hold, shift, fast (ns)
     - +0.104
     - +0.104
     - +0.091
     - +0.103
   * - Cells as placed
     - 34,661
     - 34,661
     - 34,713
     - 34,874
   * - Cell area (um2)
     - 568,078
     - 568,078
     - 568,528
     - 574,031
   * - Register skew, ``clk_core`` (ns)
     - 0.223
     - 0.223
     - 0.223
     - 0.154
   * - Power at the workload (mW)
     - 34.49
     - 34.49
     - 34.49
     - 38.76
