Run 57: D's far tie cells, A2's tree, and the mutant draw tried again
=====================================================================

Run 56 left D without a whole sign-off, since its record run had failed
the electrical check, and left A2 and B1 over their 34,000 cells and
every revision but E over its 0.15 ns of register skew. This run mends
D's layout, lays A2 out again with E's tree, builds B1 again on it, and
signs off D, A2 and B1 under the release bars. All ran in the working
build on this machine at the pinned four threads a flow.

D: tie cells far from their macro pins
--------------------------------------

Coefficient bank 1's ``A_BM[62]`` and ``A_BM[63]`` read 0.524 ns against
the macro's 0.476 ns at the typical corner and 0.464 against 0.38 ns at
the fast corner. Both hang on one tie net of two pins, which repair must
leave whole, and its tie stood at (1017, 675) um, 0.73 mm from the pins
at y 1165. The placement groups the SRAMs' constant pins eight to a tie
and splits a group that runs onto a second macro after global placement
(run 30); the pins on the first macro stay on the tie that global
placement put between the two. D's final layout had 14 ties more than
100 um from their farthest pin, up to 1.6 mm, and D1's 13.

The ECO stage now takes ``ECO_TIE_REACH`` (commit d994c43): a tie farther
than that from the box of its pins, all on one macro, gives way to a new
tie on the same net 12 um outside the macro edge nearest the pins, which
legalization places and the router joins. D sets 50 um. Its ECO replaced
9 ties (``build/d/backend/eco/reports/tie_cells.rpt``), from 559 um to
1.6 mm away, and routed them with no violation after three optimisation
rounds:

.. code-block:: text

   tie cells farther than 50 um from their macro pins, replaced beside them: 9
   cells added 12, resized 8, moved 2, removed 9; nets touched 38
   detailed route violations: 0
   slow setup 0.453, fast hold 0.072 (run 56's ECO: 0.425, 0.077)

A1's, C's, C1's, D1's and E's ECO stages set no reach. They were run again
on the changed script and wrote databases, DEFs and netlists equal to
their recorded digests. D1's far ties were left as they are, since its
pins pass the electrical check.

A2: E's tree and a repair that sizes first
------------------------------------------

A2 was laid out with A's tree, which builds to the builder's own limit and
evens no leaves, and A's setup repair, which buffers first. Trials from
A2's placement, each in a folder of its own, with the leaves evened at the
tree (80 ps window unless named), the tree fixed before the repairs, the
leaves evened again on the global route, and a setup repair that sizes
first and keeps 0.7 ns in hand:

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves at the tree
     - After routing (layout tool's extraction)
     - Cells without spares
   * - A2 of run 56 (A's tree and repair)
     - not evened
     - 0.249 ns
     - 34,507
   * - builder 0.15 ns
     - 0.187 ns
     - not routed
     - not routed
   * - builder 0.05 ns
     - 0.122 ns
     - 0.157 ns on the global route, 0.170 ns routed; setup +0.575 ns
     - 33,915
   * - builder 0.05 ns, 50 ps window
     - 0.117 ns
     - the global route left one gcell edge over, and A's route stage
       stops there
     - not routed
   * - the second, then C's ECO stage
     - 0.122 ns
     - one branch cell resized, 0.179 ns
     - 33,922

A2 takes the second (commit 50241d9) and keeps no ECO stage. Its own run
wrote the same routed database and DEF as the trial. B1, B's ECO on A2's
layout, added 78 hold buffers and resized none, and placed 33,993 cells
without spares.

The same settings on D1's placement (builder 0.05 ns, D's window and
repair) gave 0.104 ns at the tree and 0.151 ns routed, but 34,050 cells
against D1's 33,999 before its ECO, so D1 keeps D's settings. A1 was not
tried: it already meets its cells, and its whole run fails on the mutant
bar whatever its tree.

The mutant draw tried again
---------------------------

A's mutant draw alone (``--only mutants``, its own folder) was run again
on the same sources and ended as in run 56: 25 of 30 in 416 s, mutant 8's
proof (``u_lsu.m_select1`` never reset) undecided inside ``prlimit
--cpu=20``. D's whole run drew the same five survivors.

Sign-off
--------

Each revision had a record run (``--record`` with the same ``--only``
list as run 56), then its whole run under the release bars, one at a
time, with no other sign-off beside it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (run 57)
     - Setup, hold func / shift (ns)
     - Power (mW)
     - Register skew (ns)
     - Cells without spares
   * - D
     - whole: FAIL on the mutant bar alone (tool row)
     - +0.546, +0.066 / +0.066
     - 35.19
     - 0.257
     - 33,781
   * - A2
     - whole: PASS
     - +0.647, +0.055 / +0.082
     - 28.47
     - 0.167
     - 33,915
   * - B1
     - whole: PASS
     - +0.658, +0.053 / +0.078
     - 28.47
     - 0.168
     - 33,993

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 102 s (D's record run)
   FAIL  mutants      1 of 2 items passed, 1125 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL jambolan_vld-d (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-b1: 32 passed; not applicable: levels, faults

A2's mutant draw caught 26 of 30 in 1,115 s, as in run 56. D's register
skew rose from 0.247 to 0.257 ns with the new ties; the tree and the
leaves' cells are those of run 56. B1's 0.168 ns is reported only, since
B's limits set no skew target. A2's register skew, 0.167 ns, still misses
0.15 ns and keeps its pending row with the new figure; D1's cells (34,002)
and the other skews stand as in run 56.

The digests of D's, A2's and B1's final databases, DEFs and netlists are
in ``runs/revision_d.sha256``, ``runs/revision_a2.sha256`` and
``runs/revision_b1.sha256``, and ``runs/signoff.csv`` holds the three
record runs' figures.

``make views`` then wrote the hand-off views and timing reports of all ten
revisions in the working build and ended without error. Continuous
integration ran on a clean clone of commit 18efcbe after the sign-offs,
with nothing else running beside it but ``make views``, and passed: 37
steps in 26 minutes.
