Run 09: lower placement density
===============================

After run 08 the blockage was dropped, the global placement target density
went from 0.60 to 0.50, and the Metal2 adjustment from 0.65 to 0.4. The
wider fetch channel of run 07 was kept.

.. code-block:: text

   Metal2          267026         69022           25.85%             0 /  6 / 90
   Metal3          341056         98457           28.87%             6 /  0 / 1239
   Metal5          570971        110056           19.28%             3 /  0 / 778
   global routing left 793 congested gcell edges

Spreading the cells made it worse, and the congestion is again horizontal,
at x 600 to 1,000 um and y 600 to 1,000 um. This identified the cause. The
program banks and the nonzero-count memory end at x 784 um and the
coefficient banks begin at x 696 um, so every net between the west half of
the core and the south-east half (the parameter memory, the header pins and
the coefficient channel) crosses x 700 to 784 um through the one window
between the top of the nonzero-count memory and the bottom of coefficient
bank 0. Run 07 had made that window 41 um lower (244 um in place of 285 um)
to widen the fetch channel, and spreading the cells only lengthened the
nets through it.

The next run returns the macros to the plan's places (window 285 um, fetch
channel 79 um), the density to 0.60, and gives the horizontal layers their
tracks back in the global route: adjustments of 0.15 on Metal3 and 0.1 on
Metal5, against 0.5 and 0.15 before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Congested gcell edges
     - 254
     - 793
   * - Overflow on Metal3 and Metal5
     - 63, 123
     - 1,239, 778
