Run 14: first clean route
=========================

Run 13 left three Metal2 edges one track over at the north-east corner of
the nonzero-count memory. This run gave Metal2 a global-route adjustment of
0.4 in place of 0.5 and kept the placement of run 13 (RTL of commit
844cc45, outline of the plan's estimate, 1,480.32 by 1,924.02 um).

.. code-block:: text

   Total          1673299        323303           19.32%             0 /  0 /  0
   detailed route violations: 0
   antenna violations: 0

Timing after extraction (``flow/route.tcl``), 5% derates, 0.25 ns setup
and 0.04 ns hold uncertainty:

.. code-block:: text

   scene      check      wns        tns  failing
   slow       setup    0.805      0.000        0
   slow       hold     0.198      0.000        0
   fast       setup    3.396      0.000        0
   fast       hold     0.059      0.000        0
   shift_slow setup    1.960      0.000        0
   shift_fast hold     0.048      0.000        0
   hold buffers 183, 2632.7 um2 of 593936.6 um2 cell area (0.44 %)

This layout was not signed off: the parser fix of commit d445927 and the
outline at RTL freeze (run 15) came before a sign-off run could start.
