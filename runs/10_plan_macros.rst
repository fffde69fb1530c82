Run 10: macros back in the plan's places, horizontal tracks restored
====================================================================

Run 09 showed that the west-to-south-east window between the nonzero-count
memory and coefficient bank 0 is the passage that binds. This run put the
macros back where the plan has them (window 285 um, fetch channel 79 um),
kept routability-driven placement at a target density of 0.60, and set the
global-route adjustments to 0.65, 0.15, 0.15 and 0.1 on Metal2 to Metal5.
The RTL is that of commit 844cc45 (register file of 26 entries).

.. code-block:: text

   Metal2          146753         49396           33.66%             0 /  3 / 25
   Metal3          426051         82375           19.33%             1 /  0 /  2
   Metal4          354852         95560           26.93%             0 /  1 /  3
   Metal5          603989         96481           15.97%             1 /  0 /  6
   global routing left 25 congested gcell edges

Placed timing at the slow corner (ideal clocks): setup WNS -0.06 ns, TNS
-0.06 ns.

What is left lies in one spot, x 785 to 890 um and y 430 to 680 um, just
east of the ends of program bank 0 and the nonzero-count memory, and it is
mostly vertical (Metal2 and Metal4). The macros block Metal1 to Metal4, so
every pin that leaves those ends turns onto the vertical tracks in the first
gcells beside them. The next run limits the cell density to 30% over that
corner (100 um east of the macros, from the bottom of bank 0 to 100 um
above the nonzero-count memory).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 09
     - Run 10
   * - Congested gcell edges
     - 106
     - 793
     - 25
   * - Placed setup WNS (ns)
     - -0.41 (run 03)
     - not recorded
     - -0.06
