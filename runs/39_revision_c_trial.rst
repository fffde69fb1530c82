Run 39: revision C at placement and through routing
===================================================

Revision C was synthesized at 7.692 ns from A1's patched copy and laid
out with revision A's stage scripts in ``build/c`` (``make c-route``),
each idea judged at global route and, once global routing was clean
enough to start, after detailed routing. Synthesis gave 28,047 cells with
4,563 registers (A1's copy at 8.474 ns: 28,069), with 0.05 ns estimated to
spare. The layout runs take about two minutes from the netlist to the
routed database, so each trial below went through routing when global
routing let it. Figures are the layout tool's own, on its extraction, at
the slow corner in ``func``.

Placement
---------

Placement repairs only transition and load, so its setup figures come
before any timing repair. With ideal clocks and the planned leads set as
latency on the SRAM clock pins (``make c-groups-place``), the worst path of
each group was:

.. code-block:: text

   group                                 slack    lead   clk_q
   read u_fetch.u_bank0                  0.476   0.800   6.750
   read u_fetch.u_bank1                  0.466   0.800   6.752
   read u_fifo                           0.798   0.800   6.897
   read u_lsu.u_param                    0.711   0.000   5.392
   redirect into bank address           -1.347       -       -  u_fetch.d_pc[9] -> u_bank1/A_ADDR[3]
   window loop                          -0.118       -       -  u_lsu.w_select1[0] -> u_bitstream.win_q[61]
   bypass loop                          -0.032       -       -  u_lsu.w_select1[0] -> u_decode.m_value[31]
   from input ports                      0.313       -       -  coef_ready -> u_coef_asm.coef_data[1]
   crossings                             6.659

The redirect takes the whole 0.8 ns lead at placement, since it ends at
the banks' address pins. Timing repair after the clock tree took every
group positive (redirect +1.182 ns, bank reads +0.64 ns), so the trial
went on to routing.

Global routing
--------------

The route stage stops on any gcell edge over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Congested edges
     - Outcome
   * - 1
     - A's settings (density 0.58), banks aiming at 0.5 ns
     - 1, beside coefficient bank 0's south-west corner
     - stopped
   * - 2
     - cells thinned south-west of that corner
     - 5, east of the nonzero-count memory
     - stopped; the corner edge moved, the thinning was dropped
   * - 3
     - Metal4 adjustment 0.10 (from 0.15)
     - 10, same places
     - stopped, dropped
   * - 4
     - density 0.56, and 0.54
     - 3 (two east of the memory, the corner), and 1 (the corner)
     - stopped
   * - 5
     - lower adjustment inside the macro halos
     - 80 to 213
     - stopped, dropped
   * - 6
     - density 0.56, up to 8 congested edges passed to detailed routing
     - 3 first, 3 after repair
     - routed, 0 violations, 0 antenna violations

East of the nonzero-count memory the captured bundle of the program banks
turns north to the decoder through the gap beside the memory's north-east
corner. The edge beside coefficient bank 0 lies in a gcell that the
macro's west edge halves, and it stayed one track over the adjusted
capacity at every density. The adjusted capacity holds back a share of
each layer for pin access, so the detailed router found the track each
time. C now passes up to eight such edges to detailed routing
(``ROUTE_MAX_CONGESTED_EDGES``, as the A1 and B stages do), and the
router's violation count is the check. A keeps 0.

Leads
-----

With the banks aiming at 0.5 ns (0.32 and 0.34 ns of lead seen by the
read paths) the bank reads had +0.204 and +0.205 ns and the redirect
+0.846 ns. At an aim of 0.8 ns (0.61 and 0.63 ns seen) the reads had
+0.514 and +0.467 ns and the redirect +0.865 ns, because timing repair
after the tree worked the redirect's logic harder. The aim stays at
0.8 ns. The FIFO's read port took 0.77 ns and +0.735 ns of slack.

Register skew
-------------

The register skew of ``clk_core`` (spread of the register arrivals, macros
and clock gates aside, on the route stage's slow extraction) was
0.318 ns at A's ``CTS_MAX_SKEW`` of 0.15 ns, against 0.15 ns allowed.

.. list-table::
   :header-rows: 1

   * - Change
     - Skew (ns)
   * - ``CTS_MAX_SKEW`` 0.15 (A's)
     - 0.318
   * - 0.08
     - 0.273
   * - 0.05, and 0.04 and 0.03
     - 0.167 (the tree builder stops at about 90 ps of its own)
   * - the layout tool's own tree repair after the taps
     - 0.167, unchanged: it counts the SRAM taps as skew (0.90 ns)
   * - leaves hung one tree level higher when more than 40 ps late
     - worse: a tree level is 0.1 to 0.3 ns, far over the window
   * - leaf drivers resized, or a buffer put in front, kept only where
       the leaf ends within 40 ps of the mean and no spread grows
     - 0.125

The earliest registers sat behind clock gates in the coefficient
assembler's tag banks and the latest on leaves beside the coefficient
banks. The last row is C's setting (``CTS_LEAF_WINDOW`` 0.08 ns): 71 leaf
drivers resized and 7 buffers added, which took the leaves' spread from
0.151 to 0.117 ns at the tree stage. A keeps no window.

A's pins
--------

The first views of C showed a LEF with other pin positions than A's:
the pin placer follows the netlist, and C's differs from A's. A's
floorplan now writes its pin placement, and C's floorplan reads it
instead of placing its own (``PIN_PLACEMENT``), so C's pins are A's,
place for place. A's floorplan database did not change. On A's pins the
layout changed as a whole, and two of the fixes above had to go further:

- Program bank 1 found no net with a load free in its window on its own
  branch and stayed on its leaf: its read had +0.074 ns and the worst path
  -0.195 ns. A pin that finds none now takes the nearest net of its tree
  in the window (``SRAM_TAP_ANYWHERE``), here ``clknet_leaf_0_clk_core``,
  0.708 ns ahead. Setup came back to +0.387 ns.
- The register skew read 0.159 ns. The latest leaves sat behind the clock
  gates of the fetch unit's two loop stacks, whose upper nets had no load
  free, and the earliest behind a level-store gate, where a buffer in front
  of the gate also moved the other loads of its net earlier. A late leaf
  may now also move to the nearest net of the tree that is as early as the
  leaf is late, and a change is kept where it shrinks the spread of all
  leaves by more than 2 ps. Sixteen leaves moved, and the skew came to
  0.152 ns, still 2 ps over the limit. A second pass that brought early
  leaves up to one window below the latest moved 427 leaf drivers and left
  0.203 ns, and was dropped.

Result
------

The layout that went to C's first sign-off, from commit 9dffdd9 (``make
c-route``). That sign-off found the leaves moved to nets behind other clock
gates, and the layout was made again (run 40).

.. code-block:: text

   u_fetch.u_bank0.g_512x64.u_macro/A_CLK hangs on clknet_2_0__f_clk_core, 0.885 ns ahead
   u_fetch.u_bank1.g_512x64.u_macro/A_CLK hangs on clknet_leaf_0_clk_core, 0.708 ns ahead
   u_fifo.g_512x32.u_macro/B_CLK hangs on clknet_3_3_0_clk_core, 0.834 ns ahead
   after: 88 leaf drivers resized, 16 leaves raised, 2 delayed, 30 left; mean 1.829, leaves from 1.765 to 1.913 (0.147)
   global routing after repair left 2 congested gcell edges
   detailed route violations: 0
   antenna violations: 0
   group                                 slack    lead   clk_q
   read u_coef_asm.g_bank[0].u_bank      1.569  -0.086   5.474
   read u_coef_asm.g_bank[1].u_bank      1.593  -0.046   5.485
   read u_fetch.u_bank0                  0.833   0.792   6.887
   read u_fetch.u_bank1                  0.543   0.507   6.892
   read u_fifo                           0.712   0.732   6.938
   read u_lsu.u_count                    0.791  -0.155   5.493
   read u_lsu.u_param                    0.587  -0.118   5.470
   redirect into bank address            0.619   u_fetch.d_bank1[62] -> u_bank0/A_ADDR[8]
   other macro inputs                    1.307
   window loop                           0.373   u_lsu.param_q[13] -> u_bitstream.win_q[58]
   bypass loop                           0.612
   from input ports                      1.112
   to output ports                       2.122
   crossings                             6.813
   worst overall                         0.373

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed trial (own pins, aim 0.5 ns)
     - Own pins, aim 0.8 ns, leaves evened
     - A's pins, to the first sign-off
   * - Setup, func, slow (ns)
     - +0.204
     - +0.458
     - +0.373
   * - Hold, func, slow / fast (ns)
     - +0.226 / +0.075
     - +0.188 / +0.074
     - +0.242 / +0.047
   * - Hold, shift, fast (ns)
     - +0.110
     - +0.103
     - +0.101
   * - ``clk_core`` register skew (ns)
     - not measured
     - 0.125
     - 0.152

Two runs of one layout from the same inputs gave byte-identical routed
databases. The read and the redirect are both met by layout, so no RTL
change was made: the capture registers keep their enable multiplexers.
The trial builds lay in ``build/`` folders of their own and were removed.
