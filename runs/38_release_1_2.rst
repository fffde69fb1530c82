Run 38: release 1.2
===================

A clean clone of commit 9929c03 with an empty ``build/`` ran ``make
release`` in 37 minutes: ``make check-base``, revision A from synthesis to
GDS with its own checks and sign-off, A1's stage, checks and sign-off, B's
ECO, checks and sign-off, all under the release bars, and then the views
of the three revisions. Nothing failed.

.. code-block:: text

   sha256sum --check runs/revision_a.sha256
   build/backend/route/jambolan_vld.odb: OK
   build/backend/route/jambolan_vld.def: OK
   build/backend/route/jambolan_vld.v: OK
   SIGNOFF PASS jambolan_vld: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-b: 31 passed; not applicable: rebuilt, levels, faults

Revision A's routed database, DEF and netlist were byte-identical to those
recorded at the base's sign-off (run 35), so A, A1 and B were rebuilt from
committed files alone. Each revision's figures matched ``runs/signoff.csv``
(``record`` passed for all three), and every timing, size and power
figure equalled those of runs 35 to 37. The mutation draws gave 26 of 30
over all modules (mutant 8's proof cut, run 33) and 18 of 20 in control
logic for each revision.

The own checks passed on the way: the spare check on A (8 of 8 rules) and
on A1 with its 19 used spares exempt (9 of 9), the scan shift through
every chain of A and A1, the four-state reset check on A's RTL and on the
patched copy, the latency check, hold-buffer area (0.66%, 0.66%, 0.67%),
no TopMetal2 shape, 0 of 536 SRAM inputs short of hold at 60 ps, the
ECO cell reports (A1: 0 changed; B: 52 added, 0.150%), both ECOs'
equivalence with the patched RTL, both power grids against their starts,
and ``make mask-diff-a1`` (Metal2 to Metal5 and Via1 to Via4 only). The
views compared A1's LEF with A's and B's with A1's, without the pins'
antenna areas, and found them equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - A1
     - B
   * - Setup, func, slow (ns)
     - +0.727
     - +0.727
     - +0.727
   * - Hold, func, fast (ns)
     - +0.087
     - +0.087
     - +0.070
   * - Hold, shift, fast (ns)
     - +0.104
     - +0.104
     - +0.091
   * - Cells as placed
     - 34,661
     - 34,661
     - 34,713
   * - Cell area (um2)
     - 568,078
     - 568,078
     - 568,528
   * - Register skew, ``clk_core`` (ns)
     - 0.223
     - 0.223
     - 0.223
