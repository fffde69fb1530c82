Run 07: wider fetch channel, routability-driven placement
=========================================================

Run 05 stopped at global routing with 106 congested gcell edges, most of
them horizontal at the east mouth of the fetch channel between the two
program banks (x 690 to 800 um, y 190 to 290 um), where both banks' read
data leave eastward on Metal3.

Two changes went into this run, on the RTL of commit 89c2105:

- Program bank 0 moved up from y 268.38 to 309.96 um and the nonzero-count
  memory with it, so the fetch channel grew from 79 to 119 um. The open
  band above the nonzero-count memory is still 244 um tall.
- Global placement became routability-driven as well as timing-driven.

The fetch channel cleared, but the global route still stopped:

.. code-block:: text

   Metal2          146840         53290           36.29%             0 /  4 / 42
   Metal3          247018         81217           32.88%             4 /  0 / 131
   Metal5          570971        104112           18.23%             2 /  0 / 71
   global routing left 197 congested gcell edges

The congestion moved to the band between the nonzero-count row and
coefficient bank 0 (x 650 to 800 um, y 600 to 900 um), almost all of it
horizontal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - Congested gcell edges
     - 106
     - 197
   * - Where
     - fetch channel mouth
     - band below coefficient bank 0
