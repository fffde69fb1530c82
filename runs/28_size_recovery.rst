Run 28: placed size, area and power
===================================

Release 1.0 had 38,401 cells as placed, 591,656 um2 of cells and 46.7 mW
at the workload. This run counted where the cells and the power went,
fixed each group at its cause, and signed the first such layout off. The
layout stages use the wire values of run 27.

Repair cells by step and reason
-------------------------------

``flow/repair_cells.py`` counts the repair cells of a routed layout by the
DEF that first holds them (placement, clock tree, routing) and by the
reason in their names. Release 1.0's database of the clock-tree stage was
no longer at hand, so its clock-tree and routing steps are counted
together.

.. list-table::
   :header-rows: 1

   * - Step and reason
     - 1.0
     - 1.1 (run 31)
   * - global placement, kept from its timing-driven repair
     - 4,939
     - 0
   * - after placement: fanout, transition, capacitance
     - 420
     - 2,424
   * - behind the clock tree: setup repair
     - 1,566
     - 2,851
   * - behind the clock tree: fanout, transition, capacitance
     - 225
     - 0
   * - on the global routes: fanout, transition, capacitance
     - with the line above
     - 204
   * - hold, behind the clock tree
     - 236
     - 268

About half of the 1.0 repair cells were ``buf_1`` and ``inv_1`` chains
that timing-driven global placement kept from its own repair passes
(``keep_resize_below_overflow``), on nets that met timing by 0.7 ns after
routing. The rest of 1.0's electrical repair was small only because those
chains had already split the high-fanout nets. By unit, most repair cells
drive flat logic between units, then ``u_fetch``, ``u_coef_asm`` and
``u_decode``. Next to SRAM pins, transition and capacitance buffers sit on
the nonzero-count and parameter memories (126), the coefficient banks
(61), the program banks (58) and the FIFO (34), on the long read-data and
address nets into the window between the macro columns (run 31's
layout).

The fixes, all in the flow:

- Global placement leaves the netlist as it is
  (``keep_resize_below_overflow 0``) and removes synthesis's buffer
  trees first, which synthesis builds for placement to rebuild.
- The repair after placement buffers each net to the library's limits.
  The reset of each domain and ``scan_en`` are built by place in the scan
  stitch as trees of eight nearby loads a buffer, where the repair had
  strung 882 cells on the core reset and left ten loads on the
  ``scan_en`` port.
- The SRAMs' 1,336 constant inputs share one tie cell for every eight
  neighbouring pins on a macro edge, and the repairs leave those nets
  whole. In 1.0 the repair had given every pin its own tie.
- The RTL gates the clocks of 1,999 flip-flops that hold in most cycles
  (specification, RTL freeze), which removes their hold multiplexers:
  28,169 cells after synthesis against 31,737.
- The clock trees aim at 0.15 ns of register slew and place repeaters up
  to 500 um apart. With the libraries' own slew aim and 150 um, the tree
  had 1,174 cells at the same stage and 28 levels.
- Setup repair behind the tree keeps 0.6 ns in hand and hold repair
  0.1 ns, since routing took up to 0.2 ns of setup and 0.06 ns of hold.

Global route
------------

Every layout has its tightest area east of the nonzero-count memory,
(749, 605) to (778, 634) um, at 116 to 119% of what detailed routing can
fill: the trunks of both clocks and the program banks' read data pass
there into the window between the macro columns. With the gated RTL one
gcell edge overflowed the adjusted capacity by one track, which stops the
routing stage. The blockage that thins cells east of that memory went
from 30% to 20% density and the overflow went. Widening it to 150 um gave
45 congested edges, and it was left at 100 um.

The first sign-off of these layouts
-----------------------------------

The layout with one skew limit for both trees passed sign-off
(``SIGNOFF PASS jambolan_vld: 30 passed``, revision A only): setup
+0.846 ns, hold +0.063 ns (func, fast), 33,615 cells as placed,
557,079 um2, 34.38 mW. Timed by ``flow/handoff_timing.tcl`` on its
sign-off parasitics, its ``clk_stream`` registers lay 0.058 ns apart,
against 0.030 ns in release 1.0, so that tree is now built a second time
on its own at 20 ps (commit 35a550f). Revision B's sign-off of that layout
was stopped, and the layout of run 29 replaced it.

Not done
--------

The SRAM read-data and address nets still take about 280 transition and
capacitance buffers next to the macro pins. Moving the capture registers
to the pins was not tried.
