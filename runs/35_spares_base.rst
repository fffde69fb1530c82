Run 35: revision A with spare cells, the base of release 1.2
============================================================

Revision A now carries spare groups in its base layers (specification,
"Spare cells"). The groups are created and fixed at the start of global
placement by ``flow/spares.tcl``; RTL, synthesis and floorplan are those
of release 1.1. Four placements were tried before the base was signed
off, each judged at global route, and one sign-off failed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare plan and settings
     - Groups, area
     - Global route
   * - 1
     - every grid point moved to the nearest row, density 0.60
     - 51, 12,677 um2
     - no overflow, but six groups sat in the program banks' pin channel
       and three in the coefficient banks'; sign-off stopped in
       ``crossings``: the Verilog reader refused a tie net named as its
       tie cell (``spare_0_tie0``)
   * - 2
     - grid points on a macro dropped, groups added only where rows are out
       of reach, density 0.60
     - 44, 10,937 um2
     - 5 gcell edges over capacity at x 785 to 820 um, y 583 to 605 um,
       east of the nonzero-count memory
   * - 3
     - as 2, 30 um clear of the macros' edges, grid points near the
       crowded corner dropped
     - 42, 10,440 um2
     - 23 edges, same place (bank read data turning north past the
       memory's corner, Metal2 and Metal4)
   * - 4
     - as 3, ``CORNER_REACH`` 150
     - 42
     - 7 edges, moved to the coefficient bank's west end; the register
       file moved across the die
   * - 5
     - as 3, placement density 0.58
     - 42, 10,440 um2
     - no overflow, tightest area 109% elsewhere (0.6% of the die over
       100%)

Two other trials on plan 3 left 13 edges (Metal2 adjustment 0.35) and 4
edges (10 um clearance). The spares take 2% of the placement area as fixed
cells, and at 0.60 the logic packed against them; at 0.58 it has the room
it had in 1.1. Trial 5 is the base, and two independent runs of it gave
byte-identical databases, DEFs and netlists.

The first sign-off of trial 5 failed ``electrical``::

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_stream_reset.second_stage$_DFF_PP0_/SCE 2.897 ns (at most 1.5)

The stream reset synchronizer is moved to its domain before the clock
tree, 1.7 mm from the ``scan_en`` buffer that the scan stitch gave it, and
case analysis holds ``scan_en`` at 0 in the routing stage's repair, so the
repair saw no transition there. The repair now runs with ``test_mode``
and ``scan_en`` free (37 more buffers), and the second sign-off passed:

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: frozen, levels, faults, record

Commit ea31bdc; ``runs/signoff.csv`` was written by this run, and
``runs/revision_a.sha256`` holds the digests of A's routed database, DEF
and netlist, which ``make check-base`` compares.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 31)
     - 1.2 base
   * - Setup, func, slow (ns)
     - +0.668
     - +0.727
   * - Hold, func, fast / slow (ns)
     - +0.060 / +0.134
     - +0.087 / +0.212
   * - Hold, shift, fast / slow (ns)
     - +0.096 / +0.291
     - +0.104 / +0.336
   * - Cells as placed, less spares
     - 33,744
     - 34,661, 33,821
   * - Cell area (um2)
     - 558,124
     - 568,078, of which spares 10,440 (1.84%)
   * - Power at the workload (mW)
     - 34.32
     - 34.49 (SRAMs 17.52, registers 9.94, clock trees 4.64,
       combinational 2.39)
   * - Utilization of the core (sign-off's figure, macros included)
     - 44.4%
     - 44.7%
   * - Register skew, ``clk_core`` / ``clk_stream`` (ns)
     - 0.143 / 0.005
     - 0.223 / 0.008
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20

Cells by class (``flow/cell_classes.py``): synthesized logic 24,923, port
buffers 160, placement repair 6,002, reset and ``scan_en`` trees 1,190,
clock trees 1,078, hold buffers 261, tie cells 179, scan gates 16, spare
cells 840 (42 groups of 16 cells and 4 ties), other 12.

Trial mapping of A1's change (``make a1-plan``, before this sign-off): the
flag register, its four gates and the cut of a slice the program has left
(four cells) take 9 spares of two groups 61 um from the window's underflow
inverter and 36 um from the error flag; the fanout buffer is 97 um from the
header-queue entries' centre, and the eight MUX2 lie 76 to 190 um from
their entries, in three groups. 18 spares in all. The flag joins chain 1
between two ``u_bitstream.win_q`` flip-flops of its own clock leaf.

The register skew of ``clk_core`` grew from 0.143 to 0.223 ns. The tree
builder reported 187 ps for its tree (179 ps in 1.1), and the spread lies
between coefficient-assembler registers (``u_coef_asm.p1_tag_q[2]`` at
1.265 ns, ``u_coef_asm.cap_q[1][61]`` at 1.488 ns). Timed with sign-off's
slow parasitics and late arrivals, 4,416 of the 4,503 ``clk_core``
register pins arrive within 1.33 to 1.49 ns, and one branch of 87 arrives
at 1.55 to 1.56 ns: leaves 282 to 287 (``u_coef_asm.cap_q[1]`` and
``coef_block``) and the block-tag gates of tag bank 1, beside coefficient
bank 1. That branch alone sets the spread. A tree with ``CTS_MAX_SKEW``
0.10 on this placement read 0.268 ns with the layout tool's extraction,
and ``-balance_levels`` changed nothing, so the base keeps 1.1's tree
settings. A1 keeps this tree and misses its 0.15 ns skew target (run 36).
Moving that branch's leaf buffers up the tree, as the SRAM clock pins are
moved, is the fix to try on the next base; it was not tried here, because
the base was signed off before the figure was read.
