Run 20: sign-off passes on the layout of run 19
===============================================

``signoff run signoff/jambolan_vld.toml --record`` on the routed layout of
run 19 (commit 4aa6e03) passed every check in 17 minutes. It wrote the main
figures to ``runs/signoff.csv``, against which later runs are held.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  crossings    5 of 5 items passed, 65 s
   PASS  placement    3 of 3 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  bench        16 of 16 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  slack        39 of 39 items passed, 212 s
   PASS  corners      12 of 12 items passed, 213 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  constrained  19 of 19 items passed, 313 s
   PASS  sdc          23 of 23 items passed, 314 s
   PASS  exceptions   3 of 3 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 351 s
   PASS  routing      6 of 6 items passed, 360 s
   PASS  macros       19 of 19 items passed, 362 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  rtl          6 of 6 items passed, 383 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 478 s
   PASS  ir           2 of 2 items passed, 483 s
   PASS  lvs          13 of 13 items passed, 519 s
   PASS  drc          3 of 3 items passed, 994 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func slow / typical / fast
     - +0.517 / +2.914 / +3.464 ns
   * - Setup slack, shift slow
     - +1.963 ns
   * - Hold slack, func fast / slow, shift fast
     - +0.086 / +0.236 / +0.077 ns
   * - Clock latency, skew, slew at the clock pins
     - 2.02 ns, 0.195 ns, 62 ps
   * - Port skew
     - 0.131 ns
   * - Power in the workload (typical corner)
     - 46.6 mW, of which macros 17.5 mW and clock 7.9 mW
   * - Static IR drop, block share
     - 1.04 mV (0.086%) over the chip's TopMetal2 crossings
   * - Cells after synthesis, placed
     - 31,932, 38,231
   * - Cell area, macro area
     - 592,534 um2, 779,885 um2
   * - Wire length
     - 2,378,508 um on Metal2 to Metal5, none on TopMetal1 or TopMetal2

The project's own checks passed on the same layout (``make checks
check-scan-routed check-reset-x``): hold buffers 195 cells, 2,752 um2, 0.46%
of cell area; no TopMetal2 shape; 0 of 536 SRAM inputs short of hold with
60 ps of uncertainty at the fast corner; all eight scan chains shift their
patterns (109 flip-flops in chain 0, 636 or 637 in chains 1 to 7); no
unknown control output after reset in any release order. The clock-pin slew
check has nothing to judge, because no mode constrains clock-path slew.

The IR figure covers the block's grid from the assumed TopMetal2 crossings
down. The chip's own drop above them is not in it (integration notes).

A clean checkout of commit 21de80a then ran ``make signoff`` from nothing
(synthesis, layout, GDS, the project's checks and the sign-off command) and
gave ``SIGNOFF PASS jambolan_vld: 31 passed``, the ``record`` check now
holding its figures to this run's within 2%.
