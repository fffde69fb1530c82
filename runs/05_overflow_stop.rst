Run 05: route stage with the overflow stop
==========================================

This is ``make route`` again on the same placement, after the fix of run 04.
The clock-tree stage ran again, since its scripts changed, and gave the same
figures as run 04.

The global route ended as in run 04, and the stage stopped there:

.. code-block:: text

   Total          1388485        348474           25.10%             3 /  4 / 126
   global routing left 106 congested gcell edges, see build/backend/route/reports/congestion.rpt

No routed database was written, so the GDS, the views and the checks of run
04 stand until the placement clears the two mouths named there.
