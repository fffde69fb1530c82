Run 04: clock tree, repair and routing of the run 03 placement
==============================================================

This is ``make cts``, ``make route``, ``make gds``, ``make views`` and
``make checks`` on ``build/flow/6_place.odb`` of run 03, at 4 threads. Timing
is read with propagated clocks in both modes, at the slow and the fast
corner, with the port budgets taken against the built tree.

Clock tree
----------

The tree of ``clk_core`` has 4,640 sinks and a latency of 1.66 to 1.77 ns
at the slow corner, with 101 ps of skew by the tree builder. The tree of
``clk_stream`` has 110 sinks. Every leaf drives 8 pins at most. Each SRAM
clock pin was then moved up its own branch:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Lead on the register mean, slow (ns)
   * - ``u_coef_asm.g_bank[0]`` and ``[1]`` ``A_CLK``
     - 0.380
   * - ``u_fetch.u_bank0`` and ``u_bank1`` ``A_CLK``
     - 0.357
   * - ``u_lsu.u_count`` ``A_CLK``
     - 0.377
   * - ``u_lsu.u_param`` ``A_CLK``
     - 0.323
   * - ``u_fifo`` ``A_CLK`` (``clk_stream``)
     - 0.429
   * - ``u_fifo`` ``B_CLK``
     - 0.332

Nine tree cells that drove only a moved pin were removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS / TNS after the tree (ns)
     - Hold WNS after the tree (ns)
     - Setup WNS / TNS at global route (ns)
     - Hold WNS at global route (ns)
   * - func, slow
     - 0.622 / 0
     - 0.221
     - -0.146 / -0.146
     - 0.195
   * - func, fast
     - 3.348 / 0
     - 0.065
     - 3.360 / 0
     - 0.063
   * - shift, slow
     - 2.374 / 0
     - 0.198
     - 2.256 / 0
     - 0.185
   * - shift, fast
     - 5.966 / 0
     - 0.050
     - 5.920 / 0
     - 0.044

The one setup miss at global route ends at ``u_decode.e_sync`` and starts
at ``u_fetch.d_pc[9]``. Its last stage is an ``sg13g2_inv_2`` that drives
0.304 pF (0.75 ns, with a slew of 0.96 ns at the flip-flop, whose setup then
takes 0.55 ns), so the wire to that flip-flop is far longer than the
placement estimated. The route stage's timing after extraction repeated the
global-route figures, because the extraction was not handed to the timer
(fixed in run 05).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area (no fill or macros)
     - 617,629 um2
   * - Hold buffers
     - 158, 2,219 um2 (0.36% of cell area)
   * - SRAM input delay cells on branches
     - 108 before setup repair, 1 after; 30 ends left to general repair
   * - Global-route overflow
     - 126 tracks on 121 gcell edges of the adjusted capacity
   * - Detailed-route violations
     - 0 (1,536 in the first iteration)
   * - Antenna violations after detailed route
     - 0, after one round of repair (51, then 29, at the router's own check)
   * - SRAM inputs missing hold with 60 ps uncertainty, fast corner
     - 0 of 536
   * - TopMetal2 shapes in the GDS
     - 0
   * - Clock-path slew check
     - not applicable, since neither SDC sets ``set_max_transition -clock_path``

The picture is ``build/backend/gds/jambolan_vld.png``.

Diagnosis
---------

The overflow lies in two places, both at the east mouth of a row of SRAMs
(x 690 to 800 um). The larger is the fetch channel between the program banks
(y 190 to 290 um), where the read data of both banks (``u_fetch.d_bank0`` and
``d_bank1``) leave eastward on Metal3. The other is above the nonzero-count
memory (y 600 to 700 um). The route stage did not stop on it, because the
router accepts overflow against the adjusted capacity when real tracks
remain, and the detailed router then closed it.

Fix
---

The route stage now stops on any entry in the global router's congestion
report, and hands the extraction to the timer. The overflow itself is a
matter of placement density at the two mouths, left to the placement stage.

Not checked
-----------

Sign-off was not run on this layout, and the views were not read back into
another design.
