Run 13: TopMetal1 strap cut across the window
=============================================

Runs 11 and 12 showed that the last horizontal overflow in the window
between the nonzero-count memory and coefficient bank 0 sat under the
TopMetal1 strap at x 769.6 um: its via stacks to the Metal1 rails take a
Metal5 track in every row of the window. The grid stage now cuts that strap
across the window (x 695.5 to 784.5 um, y 599 to 884.5 um) with a
temporary TopMetal1 obstruction, the same way it keeps the grid out of the
keep-out. The rails of the window are fed from the straps at x 694.0 and
845.2 um. The two halves of the strap remain supply pins.

.. code-block:: text

   Metal2          211552         59170           27.97%             0 /  1 /  3
   Metal5          648851         95853           14.77%             0 /  0 /  0
   global routing left 3 congested gcell edges

Placed setup at the slow corner with ideal clocks: WNS 0.00 ns, TNS
0.00 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Run 12
     - Run 13
   * - Congested gcell edges
     - 25
     - 48
     - 13
     - 3
   * - Overflow on Metal2, Metal5
     - 25, 6
     - 8, 44
     - 0, 13
     - 3, 0

The three edges left are on Metal2 at the north-east corner of the
nonzero-count memory (x 785 to 813 um, y 590 to 598 um), one track each.
The next run gives Metal2 an adjustment of 0.4 in place of 0.5.
