Run 26: timing reports of the hand-off views
============================================

``make views`` now writes three timing reports into each revision's view
folder: ``crossing_bounds.rpt``, ``sram_clock_leads.rpt`` and
``register_skew.rpt`` (commit 132917c, integration notes, section Timing
reports). They were run on the routed databases and sign-off slow
parasitics of release 1.0 (run 25), copied into a build folder of their
own, with the databases held as they were:

.. code-block:: text

   make -o build/backend/route/jambolan_vld.odb -o build/eco_b/jambolan_vld_b.odb timing-reports

Each revision took under 2 s in the layout tool. No layout stage,
extraction or sign-off was run.

Crossing bounds
---------------

.. code-block:: text

   bound           limit paths    slack  startpoint                                       endpoint
   write_pointer   8.474    10    7.665  u_stream_in.write_pointer_gray[2]$_DFFE_PP0P_/Q  u_packet.u_write_pointer_sync.first_stage[2]$_DFF_PP0_/D
   read_pointer    8.474    10    7.593  u_packet.read_pointer_gray[5]$_DFFE_PP0P_/Q      u_stream_in.u_read_pointer_sync.first_stage[5]$_DFF_PP0_/D
   reset           8.474     2    7.502  rst_core_n                                       u_stream_reset.second_stage$_DFF_PP0_/RESET_B

Revision B gave the same three lines. The worst paths are those of the
integration notes, and every slack lies within 0.1 ps of sign-off's.

.. list-table::
   :header-rows: 1

   * - Bound
     - Report, A and B (ns)
     - Sign-off, A and B (ns)
   * - write pointer
     - +7.6652
     - +7.6652
   * - read pointer
     - +7.5934
     - +7.5935
   * - reset assertion
     - +7.5022
     - +7.5023

The read-pointer slack therefore reads +7.593 in the report against +7.594
in the integration notes, which quote sign-off.

SRAM clock leads
----------------

The leads run from 0.215 to 0.372 ns in A and to 0.373 ns in B, the range
of 0.21 to 0.37 ns that the integration notes give. The report takes each
arrival midway between early and late, as sign-off takes the insertion
delay. The late arrivals alone, against ``register_mean_arrival`` of
``flow/backend.tcl``, give 0.225 to 0.390 ns. That mean also counts the
SRAM clock pins, because the timer does not mark the SRAM cells as macros.

.. code-block:: text

   u_fifo.g_512x32.u_macro/A_CLK                        clk_stream    0.930    1.302    0.372
   u_coef_asm.g_bank[0].u_bank.g_256x64.u_macro/A_CLK   clk_core      1.613    1.828    0.215

Register skew
-------------

These are the figures before any change to the clock trees, at the slow
corner in mode func.

.. list-table::
   :header-rows: 1

   * - Tree
     - Revision
     - Registers
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
     - Mean (ns)
   * - ``clk_core``
     - A
     - 4,453
     - 1.756
     - 2.024
     - 0.268
     - 1.828
   * - ``clk_core``
     - B
     - 4,453
     - 1.756
     - 2.024
     - 0.268
     - 1.828
   * - ``clk_stream``
     - A
     - 109
     - 1.295
     - 1.325
     - 0.030
     - 1.302
   * - ``clk_stream``
     - B
     - 109
     - 1.295
     - 1.326
     - 0.030
     - 1.302

The earliest ``clk_core`` register is ``u_bitstream.win_q[39]`` and the
latest ``u_coef_asm.cap_q[1][30]``. Sign-off's clock skew of 0.268 ns is
this same ``clk_core`` spread, not a figure that includes the SRAM pins.
Its list of tree sinks (``sink`` lines in ``sta.tsv`` of the slow func
timing) holds the 4,562 registers and no SRAM pin, and their ``clk_core``
spread is 0.268005 ns in A, as is ``clock_skew_ns`` in ``report.json``.
With the SRAM pins counted, the ``clk_core`` spread would be 0.52 ns.

Failures
--------

The script was run by hand on bad inputs, and each run stopped with exit
status 1 and wrote no report:

.. list-table::
   :header-rows: 1

   * - Input
     - Last line
   * - a SPEF path that does not exist
     - ``handoff_timing: STA-1640`` after ``cannot read ... nonesuch.spef``
   * - no SPEF given
     - ``can't read "::env(TIMING_SPEF)": no such element in array``
   * - A's SPEF on B's layout
     - ``59 loaded nets have no parasitics in build/signoff/jambolan_vld/parasitics/slow_1p08V_125C.spef``
   * - func.sdc without ``clk_stream``
     - ``Error: no_stream_clock.sdc, 27 STA-2204`` (the stream port budget)
   * - func.sdc without the write-pointer ``set_max_delay``
     - ``the path to u_packet.u_write_pointer_sync.first_stage[0]$_DFF_PP0_/D is not under a max_delay bound``
   * - A's database with the FIFO's ``A_CLK`` disconnected
     - ``SRAM clock pin u_fifo.g_512x32.u_macro/A_CLK carries 0 clocks``
   * - A's database with ``first_stage[3]/D`` of the write-pointer
       synchronizer disconnected
     - ``no constrained path from clk_stream to u_packet.u_write_pointer_sync.first_stage[3]$_DFF_PP0_/D``

Through make, a missing sign-off SPEF stops the target before the layout
tool starts:

.. code-block:: text

   build/signoff/missing/parasitics/slow_1p08V_125C.spef is missing: make signoff writes it

Picture
-------

The picture beside A's GDS is now drawn like the README's, at 1200 pixels
wide and without the supply straps (commit 15f6ac4). It was drawn from
A's routed DEF in 5 s. The README picture drawn by the same script at 360
pixels equalled the committed one byte for byte.

Not done
--------

``make views`` as a whole was not run, since its other steps would rebuild
the layout from synthesis in this build folder. ``make -n views`` lists
the two new steps after each revision's views. The GDS was not merged
again, and no sign-off was run.
