Run 15: outline fixed at RTL freeze
===================================

At RTL freeze (commit 6423ed1) the outline was sized from the placed,
scan-inserted netlist of run 13: 1,358,047 um2 of cells and macros at 53%
needs 2,562,353 um2 of core less the keep-out. With the keep-out at 15% of
the outline and height 1.3 times width, that gives a die of 1,522.56 by
1,980.72 um (3,015,745 um2; width on the 0.48 um site grid, height on the
3.78 um row grid) and a keep-out from x 913.44 um and y 1,239.84 um to the
north-east corner (451,285 um2, 15.0%). The floorplan script now places the
macros from the die edges and the masters' sizes: the west column and the
FIFO flush west, the parameter memory and coefficient banks flush east. The
window between the columns grew from 285 by 89 um to 323 by 46 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 31,939 (4,562 flip-flops, 7 macros)
   * - Instances after placement
     - 37,310
   * - Utilization of the core less the keep-out
     - 52.9%
   * - Placed setup, ideal clocks
     - WNS -0.39 ns, TNS -3.66 ns
   * - Global-route overflow
     - 0
   * - Detailed-route and antenna violations
     - 0, 0
   * - Setup after extraction, slow / fast / shift slow
     - +0.759 / +3.437 / +3.098 ns
   * - Hold after extraction, slow / fast / shift fast
     - +0.188 / +0.061 / +0.061 ns
   * - Cell area after routing
     - 591,373 um2, of which hold buffers 2,361 um2 (0.40%)

The placed misses of -0.39 ns with ideal clocks turn into +0.76 ns once the
tree takes the SRAM clock pins 0.3 to 0.4 ns early, because the misses were
SRAM read paths. This layout is the one handed to sign-off.
