Run 42: revision D's floorplan trial
====================================

Revision D was synthesized at 8.474 ns from A1's patched copy and laid out
with revision A's stage scripts in ``build/d`` (``make d-place``, ``make
d-place-route``, ``make d-groups-place``, then ``make d-route``). Synthesis
gave 28,076 cells with 4,563 registers, 0.08 ns estimated to spare. Each
floorplan was judged by the global route of the placed, scan-inserted
netlist at D's density (0.58), not by a route of macros and pins alone.
Figures are the layout tool's own, at the slow corner in ``func``. At
placement the clocks are ideal and only transition and load are repaired,
so the path slacks come before any timing repair.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Macros that differ from the plan
     - Congested edges, placed route
     - Worst path at placement (ns)
     - Outcome
   * - 1, the plan
     - none (parameter memory at x 0, y 680, R0; coefficient banks at
       y 925 and 1,125)
     - 21, then 7 with the strap gap below
     - -5.12 (``u_fetch.d_pc[9]`` to ``u_decode.e_register``), redirect
       -3.65, window loop -1.71 to -2.21
     - routed once (0 violations); with the repair settings below the
       route after the tree stopped on 13 edges between the parameter
       memory's north-east corner and bank 0's south-west corner
   * - 2
     - parameter memory in the south-east corner (x 846.72, y 0, MX), as
       in A
     - 19, then 7 with the strap gap
     - -1.64, redirect -0.07, window loop -1.17
     - routed (setup +0.562 ns, 34,076 cells); dropped: the memory closes
       the south edge east of the program banks but for a 62 um passage,
       under the 70 um rule, and the clock root entered through it
   * - 3
     - coefficient banks 40 um higher (y 965 and 1,165), the coefficient
       pins with them
     - 4, then 1 with the placer stopping at 3% overflow
     - -8.68 at 10% overflow, -1.52 at 3%
     - taken

A fourth place, the parameter memory below the FIFO, put the memory's top
12 um from the FIFO's pins and left 59 congested edges there; it was not
routed.

In floorplan 1 the window between the nonzero-count memory and
coefficient bank 0 is 326 um high, but the parameter memory takes its west
part, so the west logic meets the window only across the 126 um between
the memory's top and bank 0. The route crowded exactly there.
Raising the coefficient banks by 40 um makes that mouth 166 um and the
window 366 um, and leaves 137 um between bank 1 and the FIFO, where no
floorplan showed crowding.

Power grid
----------

On D's outline the TopMetal1 strap at x 769.6 stands at the window's east
mouth. Its via stacks down to the rails took the Metal2 to Metal5 tracks of
their gcell column, and the placed route of floorplans 1 and 2 showed that
column over capacity from y 626 to 741 (12 of 19 edges in floorplan 2).
That one strap is left out across the window (``D_TM1_GAP``, x 765 to 775,
y 598.78 to 965); the other 16 straps run the full height. A's setting,
which cuts every strap over the window, would have cut eight.

Placement overflow
------------------

At the placer's default stop of 10% density overflow, floorplan 3 left 234
cells with their centres over the west column's macros (A: 109). Timing
pulls the logic between the fetch channel and the window straight across
program bank 0 and the nonzero-count memory, and legalization then put
those cells on the rows on either side: the redirect into the program
banks' address alternated between y 253 and y 612 nine times and read
-7.42 ns. Stopping at 3% leaves 13 cells there. The same setting left A's
placement byte-identical at its own value of 10%.

.. code-block:: text

   floorplan 3, placer stop at 3% (make d-groups-place)
   group                                 slack    lead   clk_q
   read u_fetch.u_bank0                  0.301   0.000   6.751
   read u_fetch.u_bank1                  0.293   0.000   6.751
   read u_fifo                           0.374   0.000   6.955
   read u_lsu.u_count                    1.843   0.000   5.435
   read u_lsu.u_param                    1.816   0.000   5.434
   read u_coef_asm.g_bank[0].u_bank      2.398   0.000   5.475
   read u_coef_asm.g_bank[1].u_bank      1.603   0.000   5.418
   redirect into bank address           -0.301       -       -
   other macro inputs                    2.698       -       -
   window loop                          -1.099       -       -
   bypass loop                          -0.177       -       -
   from input ports                      0.422       -       -
   to output ports                       3.525       -       -
   crossings                             7.521       -       -
   worst overall                        -1.516       -       -  u_lsu.w_select1[2] -> u_fetch.speculative

The placed route left one Metal3 edge over the adjusted capacity, beside
coefficient bank 1's north-west corner, where the bank's west edge at x
478.88 halves a 7.2 um gcell column. Utilization by the project's floorplan
check is 64.4% (553,813 um2 of cells and 779,885 um2 of macros over the
2,072,567 um2 core).

Timing repair and size
----------------------

Repair behind the tree with A's settings (0.6 ns in hand) closed floorplan
2 at +0.562 ns after routing, but placed 34,076 cells without the spares,
over the 34,000 of the target; floorplan 3 reached 34,834. The repair then
inserted 2,478 buffers and removed 917, starting from -1.88 ns. Two
settings bring the count down. The setup repair gives the slack beyond its
margin back for area (``SETUP_SPEND_SLACK``), and a first pass sizes cells,
swaps pins and rebuilds logic without new buffers (``SETUP_SIZE_FIRST``).
Routing took about 0.27 ns from the tree stage's figure, so the margin is
0.7 ns.

.. list-table::
   :header-rows: 1

   * - Floorplan 3, repair behind the tree
     - Setup after the tree (ns)
     - Setup after routing (ns)
     - Cells, spares left out
   * - margin 0.7 ns, slack given back
     - +0.792
     - +0.536
     - 34,834
   * - the same, margin 0.6 ns
     - +0.671
     - +0.294
     - 34,758
   * - margin 0.7 ns, sizing first
     - +0.750
     - +0.475
     - 33,730
   * - margin 0.6 ns, sizing first
     - +0.651
     - +0.374
     - 33,911

The third row is D's setting. Routing left 2 edges over the adjusted
capacity at the same corner of bank 1, and detailed routing ended with 0
violations and 0 antenna violations.

Clock tree
----------

The tree builder's own limit of 50 ps (C's setting) cost about 1,500 more
repair cells in a trial of floorplan 2 and left the register leaves 0.26 ns
apart after the evening at the tree stage; at A's 0.15 ns they ended 0.139
ns apart on the placement estimate. Routed, they lay 0.27 ns apart. The
repairs behind the tree and the clock nets' detours round the macros,
which the placement estimate does not see, took them apart again: the
latest leaves were those of the coefficient channel's east end, whose
branch comes down from the north strip over coefficient bank 1, and the
earliest those behind the clock gates of register file entries 17 and 18.

Further trials on floorplan 3, each judged after routing on the layout
tool's extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves after routing (ns)
     - Setup after routing (ns)
     - Outcome
   * - D's settings (A's tree, C's leaf evening)
     - 0.27
     - +0.475
     - taken; the ECO stage took the leaves to 0.214
   * - leaves evened once more behind the repairs, placement estimate
     - 0.345
     - +0.513
     - dropped
   * - the same, each leaf weighed on a global route (which read each
       routed leaf within 0.03 ns, less a common 0.06 ns)
     - 0.41
     - +0.456
     - dropped
   * - leaves evened on the global route at the routing stage, within
       0.07 ns of the mean
     - 0.276
     - +0.338
     - dropped
   * - gated branches moved as a whole at their gates' clock pins, then
       the leaves, on the global route at the routing stage
     - 0.178 (0.172 after the ECO stage)
     - +0.436 (+0.426 after the ECO stage)
     - dropped, see below
   * - tree built without skew for the data paths
     - 0.22
     - +0.312
     - dropped

Most late leaves found no earlier net with a load free, since the tree
fills its nets to the fanout limit, and the evening moves one leaf at a
time. The branch move was the only one near the target, but on the
second placement of run 43 it moved one branch and left the leaves 0.237
ns apart. After the ECO stage's rerouting two late leaves of the
coefficient channel, which the evening had left and the ECO had given
larger drivers, arrived 0.25 ns after the mean and broke hold by 81 ps.
The result depends on the placement that far, so the move is not part of
the flow.
