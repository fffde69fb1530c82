Run 03: first placement of the full RTL
=======================================

This is ``make place`` on the full RTL, followed by both global routes, the
floorplan check, the equivalence check and the early sign-off run. The
outline is still the plan's estimate (1,480.32 by 1,924.02 um, keep-out from
x 888 and y 1,202.04 to the north-east corner).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 33,647, of which 4,742 flip-flops and 7 macros
   * - Area after synthesis
     - 1,272,270 um2 with the macros (779,885 um2)
   * - Instances after placement
     - 39,766
   * - Standard-cell area after placement
     - 605,585 um2
   * - Utilization of the core less the keep-out
     - 57.2%
   * - Setup WNS and TNS
     - -0.41 ns, -7.60 ns (20 endpoints)
   * - Worst hold, slow and fast
     - -0.66 ns and -0.27 ns, both on program bank 1 ``A_DIN[31]``
   * - Global-route overflow, macros and pins alone
     - 0
   * - Global-route overflow, placed design
     - 192
   * - Scan chains
     - 109 flip-flops in chain 0, 661 or 662 in chains 1 to 7
   * - Equivalence with the RTL
     - equivalent (exit 0)
   * - Early sign-off
     - lock, sdc, constrained and exceptions passed

The utilization is above the plan's 53% because scan and repair added
112,000 um2 of cells to the 492,000 um2 of synthesis. It stays a report
until the outline is fixed at RTL freeze.

Worst paths
-----------

All setup misses lie in ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ns)
   * - ``u_bitstream.lb_q[5]``
     - ``u_decode.e_bs_op[1]``
     - -0.41
   * - ``u_decode.m_value[63]``
     - ``u_lsu.param_q[2]``
     - -0.31
   * - ``u_bitstream.cnt_q[5]``
     - ``u_decode.e_bs_op[1]``
     - -0.28
   * - ``u_fetch.next_pc[8]``
     - ``u_decode.m_value[37]``
     - -0.17

The first and third run in ``jvld_bitstream`` from the E-stage operation
through the leading-zero count and the length select to the window's bit
count (``cnt_q``) and to the registered lower bound of the next cycle's bits
(``lb_q``), which adds the merge decision to the same loop. The second is the M-stage value select in ``jvld_decode`` behind the
parameter memory's captured output. The fourth is the branch redirect, from
the M/W value through the bypass and the compare in E to the next PC in
``jvld_fetch``. These are paths of the RTL. Placement repair has already
buffered and sized them.

Every hold miss is at an SRAM data input (``A_DIN`` of the program banks
and of the FIFO), as expected before the clock tree and hold repair.

Program bank timing
-------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Bank 0 ``A_MEN``
     - 0.013
     - 1.221
     - 0.556
   * - Bank 1 ``A_MEN``
     - 0.448
     - 0.862
     - 0.448
   * - Worst ``A_ADDR`` (bank 0 bit 3 for setup, bank 1 bit 0 for hold)
     - 0.901
     - 0.658
     - 0.360

The enable of bank 0 has almost no margin. Its path starts at
``u_fetch.d_pc[9]`` and crosses the hold decision of D before it reaches the
macro. The address has 0.9 ns to spare, close to the margin expected after the
early clock tap, which is not built yet.

Floorplan check
---------------

``make check-floorplan`` passed on the placed DEF. On a copy of the DEF with
``in_valid`` moved to the east edge it failed, as it must:

::

   FAIL pin in_valid is on the east edge at 1642.83 um, not west 1480 to 1690
   floorplan check: 1 failures

Not run
-------

No clock tree, routing, extraction or hold repair has been run, so no DRC
count, sign-off slack, IR drop or power exists yet. The shift mode was
checked only by the early sign-off run, not in the layout stages.
