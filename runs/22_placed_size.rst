Run 22: size as placed, by class and by register file depth
===========================================================

The planned size counts about 32,000 cells and seven macros as placed,
while the signed-off layout has 31,932 cells after synthesis and 38,231 as
placed. This run counts the placed cells by the step that added them and
builds the block at three register file depths to see which comes nearest
the plan.

``flow/cell_classes.py`` reads the synthesized netlist and a DEF. A cell
whose name is in the synthesized netlist is synthesized logic, ties are
found by their master, and the rest by the names that each step gives its
cells (``input``, ``output`` and ``_port`` for port buffers; ``rebuffer``,
``remap``, ``fanout``, ``load_slew`` and ``max_cap`` for repairs;
``clkbuf_`` for the clock trees; ``hold`` and ``hold_sram`` for hold
buffers). Filler cells and macros are left out, as in the sign-off figure
``placed_cells``.

.. code-block:: text

   $ python3 flow/cell_classes.py --netlist build/synth/jambolan_vld.v --def build/backend/route/jambolan_vld.def
   class                  cells
   synthesized logic      28937
   port buffers             159
   placement repair        6523
   clock tree              1064
   hold buffers             195
   tie cells               1336
   scan gates                16
   other                      1
   placed cells           38231
   macros                     7
   synthesized, total     31939

The layout counted is the routed layout of run 20 (its sign-off reported the
same 38,231 placed cells). The synthesized total includes the seven macros. The global placement log shows where most repair cells come from:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 45637.61 (+8.79%)

The depths 24 and 28 were built from synthesis to routing in a scratch
checkout of the same commit, with only the default of ``RF_DEPTH`` changed
in the three files that carry it, at 4 threads (about 1.5 minutes each).

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - 24
     - 26 (run 20)
     - 28
   * - Cells after synthesis
     - 31,504
     - 31,932
     - 32,471
   * - Synthesized logic as placed
     - 28,131
     - 28,937
     - 28,390
   * - Placement repair
     - 7,356
     - 6,523
     - 7,457
   * - Clock tree
     - 1,131
     - 1,064
     - 1,152
   * - Hold buffers
     - 280
     - 195
     - 203
   * - Cells as placed
     - 38,422
     - 38,231
     - 38,721
   * - Setup, slow, func (ns, after routing)
     - +0.568
     - +0.517 (sign-off)
     - +0.753
   * - Routing violations left
     - 1
     - 0
     - 0

Depth 26 came nearest 32,000 as placed. Timing repair moves the count by
several hundred cells from one build to the next, more than the 270 cells
that an entry adds, so depth 24 placed larger than 26. The repair after the clock
tree restructured gates at depths 24 and 28 (669 and 994 ``remap`` cells),
and at 26 it did not. The depths 24 and 28 were not signed off, and their
layouts were not kept. The specification's size section now states the
corrected planned size and the classes, and names placement repair and tie
cells as candidates for area recovery. Nothing was recovered.

After the hold fix of run 23 the three depths were built again at commit
22464fc, in the same way. The build at 26 is run 23's signed-off layout.

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - 24
     - 26 (run 23)
     - 28
   * - Cells after synthesis
     - 31,360
     - 31,730
     - 32,148
   * - Synthesized logic as placed
     - 27,804
     - 28,079
     - 28,444
   * - Placement repair
     - 7,343
     - 7,150
     - 7,514
   * - Clock tree
     - 1,392
     - 1,413
     - 1,419
   * - Hold buffers
     - 168
     - 236
     - 160
   * - Cells as placed
     - 38,226
     - 38,401
     - 39,062
   * - Setup, slow, func (ns, after routing)
     - +0.767
     - +0.706 (sign-off)
     - +0.634
   * - Routing violations left
     - 0
     - 0
     - 0

On this RTL depth 24 places 175 cells below depth 26 and comes nearest
32,000, but it cannot hold the decode program. The figures in the
specification's size section come from this second sweep.
