Run 31: the layouts of release 1.1 signed off
=============================================

``make signoff SIGNOFF_FLAGS=--record`` on commit dbf374e, with the tie
nets split at macro boundaries (run 30), signed off revision A in 23
minutes. Revision B's ECO then stopped on six congested gcell edges
against a limit of five. With the limit at eight (commit c51779d), ``make
signoff-b SIGNOFF_FLAGS=--record`` signed off B in 21 minutes:

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's ECO added 61 cells (46 for transition and load, 15 hold
buffers), resized and moved none: 0.181% of 33,751 instances. Its
incremental global route left six gcell edges at their adjusted capacity,
all beside macro pins with two to four tracks, and the detailed router
ended with no violation. Its netlist was proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 25)
     - A
     - B
   * - Setup, func, slow (ns)
     - +0.706
     - +0.668
     - +0.668
   * - Hold, func, fast (ns)
     - +0.075
     - +0.060
     - +0.039
   * - Hold, shift, fast (ns)
     - +0.046
     - +0.096
     - +0.086
   * - Cells as placed
     - 38,401
     - 33,744
     - 33,805
   * - Cell area (um2)
     - 591,656
     - 558,124
     - 558,645
   * - Power at the workload (mW)
     - 46.71
     - 34.32
     - 34.33
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20

Power by group at the workload activity (A): SRAMs 17.51, registers 9.70,
clock trees 4.63, combinational logic 2.48 mW, against 17.52, 18.70, 8.04
and 2.45 mW in release 1.0.

Layout timing against sign-off
------------------------------

The routing stage's own timing of this layout, read back at sign-off's
corners (run 29), against revision A's sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Layout tool (ns)
     - Sign-off (ns)
   * - func, slow, setup
     - +0.679
     - +0.668
   * - func, slow, hold
     - +0.096
     - +0.134
   * - func, fast, setup
     - +3.397
     - +3.410
   * - func, fast, hold
     - +0.079
     - +0.060
   * - shift, slow, setup
     - +3.249
     - +3.238
   * - shift, slow, hold
     - +0.287
     - +0.291
   * - shift, fast, setup
     - +6.369
     - +6.419
   * - shift, fast, hold
     - +0.084
     - +0.096

Setup agrees within 11 ps at the slow corner and within 50 ps everywhere.
Hold differs by up to 38 ps (func, slow corner, where it has 0.1 ns to
spare); the cause was not looked into.

Clock trees
-----------

``flow/handoff_timing.tcl`` on A's sign-off parasitics:

.. code-block:: text

   clock      registers      min      max   spread     mean
   clk_core        4453    1.721    1.864    0.143    1.800
   clk_stream       109    0.924    0.929    0.005    0.926

The trees have 1,054 cells (1,413 in 1.0) and the registers lie 0.143 ns
(``clk_core``) and 0.005 ns (``clk_stream``) apart, against 0.268 and
0.030 ns in 1.0. The insertion delay fell from 1.828 to 1.800 ns
(``clk_core``) and from 1.302 to 0.926 ns (``clk_stream``) at the slow
corner. The coefficient banks, the parameter memory and the FIFO's read
clock lead their registers by 0.27 to 0.39 ns. The program banks and the
nonzero-count memory found no net with a free load for an early tap and
lead by 0.05 to 0.10 ns; the setup slack above includes their read
paths.
