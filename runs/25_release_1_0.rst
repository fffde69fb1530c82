Run 25: release 1.0
===================

Release 1.0 is commit 95e24bb. A clean clone of that commit, with an
empty ``build/``, ran ``make release``: ``make signoff`` with
``SIGNOFF_FLAGS=--release`` (revision A from synthesis to GDS, its own
checks and sign-off, then revision B's ECO, its checks and sign-off), then
``make views``. The whole run took 23 minutes 40 seconds at 4 layout
threads, with 5.7 GB of peak memory, and ended with exit status 0.

Sign-off
--------

Both configurations passed under the release bars. Every figure lay
within 2% of ``runs/signoff.csv`` (the record check, 16 of 16 items), so
the release reproduced run 23.

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-b: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   revision A                                         revision B
   PASS  lock         2 of 2 items passed             PASS  lock         1 of 1 items passed
   PASS  size         2 of 2 items passed             PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed             PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed           PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed           PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed           PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed             PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed             PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed           PASS  lvs          13 of 13 items passed
   PASS  goals        3 of 3 items passed             PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed           PASS  record       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, func, slow (ns)
     - +0.706
     - +0.706
   * - Hold, func, fast (ns)
     - +0.075
     - +0.055
   * - Hold, shift, fast (ns)
     - +0.046
     - +0.086
   * - Setup, shift, slow (ns)
     - +1.473
     - +1.473
   * - Cells after synthesis, as placed
     - 31,730, 38,401
     - 31,730, 38,432
   * - Cell area (um2)
     - 591,656
     - 591,917
   * - IR drop
     - 0.098%
     - 0.098%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Line and branch coverage
     - 98.8%, 97.3%
     - 98.8%, 97.3%
   * - Bench cycles per macroblock
     - 148.3
     - 148.3

The surviving mutants are 3, 9 and 14, argued equivalent in the
verification document. Revision B's ECO added 31 buffers (0.081% of 38,408
instances) and resized and moved no cell, and sign-off's frozen check
counted 70 nets rerouted.

Own checks
----------

.. code-block:: text

   hold buffers: 236, 3247.8 um2 of 591655.9 um2 cell area (0.55 %, limit 8.0 %)
   TopMetal2 shapes in jambolan_vld: 0
   SRAM inputs timed: 536, missing hold with 0.06 ns uncertainty at the fast corner: 0
   N/A: no mode sets a clock-path slew limit
   reset check: pass
   fifo latency check: PASS, 12 runs, worst 5 cycles in test=traffic,seed=1
   changed: 31 added, 0 resized, 0 moved, 0 removed; 31 = 0.081 % of the start (limit 4 %)
   hold buffers: 241, 3284.1 um2 of 591917.2 um2 cell area (0.55 %, limit 8 %)
   VDD: 21570 pieces in the start, 21570 in the final layout
   VSS: 21280 pieces in the start, 21280 in the final layout

The scan shift passed through all eight chains (4,562 flip-flops) on the
routed netlist. The equivalence checker found revision B's routed netlist
equivalent to the RTL (exit status 0). ``make views`` wrote both view sets, and B's LEF
equalled A's.

Not run here: the floorplan check, the global-route checks and the
equivalence of the placed netlist, which ``make ci`` runs, and the faults
check, which has no entry.
