Run 08: partial blockage over the crossing band
===============================================

The congestion of run 07 lay in the band between the nonzero-count row and
coefficient bank 0. This run put a placement blockage with a maximum
density of 40% over that band (from 100 um west of the coefficient bank to
100 um east of the nonzero-count memory), and lowered the global-route
adjustment of Metal3 from 0.5 to 0.3, since the misses were horizontal and
Metal3 carries half of the horizontal tracks. The RTL was that of commit
185164e, with the four placement paths shortened.

.. code-block:: text

   Metal2          146840         53263           36.27%             0 /  6 / 168
   Metal3          341056         97568           28.61%             4 /  0 / 63
   Metal5          570971        108934           19.08%             2 /  0 / 123
   Tightest area (907.2, 676.8) (936.0, 705.6) um: 125% of what detailed routing can fill
   global routing left 254 congested gcell edges

The blockage moved the hot spot east, to x 800 to 1,000 um, just outside
it. The nets in the congested edges are the core's data path: the retire,
M and E registers of the bypass, the write-back select and the captured
outputs of the nonzero-count and parameter memories. The blockage was
dropped. The next run spreads the whole placement instead (target density
0.50 in place of 0.60) and gives Metal2 back its capacity (adjustment 0.4
in place of 0.65), because the vertical edges had become the larger share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Congested gcell edges
     - 197
     - 254
   * - Total overflow by layer (Metal2, Metal3, Metal5)
     - 42, 131, 71
     - 168, 63, 123
