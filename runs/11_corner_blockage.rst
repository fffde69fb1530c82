Run 11: density limit at the east end of the west macro column
==============================================================

Run 10 left 25 congested edges beside the east ends of program bank 0 and
the nonzero-count memory, mostly vertical. This run limited the cell
density to 30% over a box 100 um wide east of those ends, from the bottom
of bank 0 to 100 um above the nonzero-count memory.

.. code-block:: text

   Metal2          146753         54995           37.47%             0 /  1 /  8
   Metal5          603989         98817           16.36%             2 /  0 / 44
   global routing left 48 congested gcell edges

The vertical edges at the corner fell from 21 to 9. The horizontal ones
now form one column at x 750 to 775 um over the whole height of the window
(y 600 to 885 um), nearly all on Metal5, each one or two tracks over. The
next run (12) gave the horizontal layers more of their tracks in the
global route (adjustments 0.5, 0.1, 0.15 and 0.05 on Metal2 to Metal5).
It left 13 edges, all on Metal5 and all in the single column x 763 to
770 um. That column is the TopMetal1 strap at x 769.6 um, whose via
stacks down to the rails take a Metal5 track in every row.
