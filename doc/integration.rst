Jambolan-VLD integration notes
==============================

Jambolan-VLD is delivered as a hard block, ``jambolan_vld``, of 1,522.56 by
1,980.72 um with its own power grid up to TopMetal1. This document gives
what the chip needs to place, feed, clock and drive it.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/backend/views``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block with the kit's cells and SRAMs merged
   * - LEF
     - abstract with pins, obstructions on Metal1 to TopMetal1
   * - Liberty
     - one timing model for each corner (slow, typical, fast), each written
       in a session of its own from constraints without driving cells
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics for each corner
   * - SDC
     - the functional constraints of the block

Placement
---------

The north-east corner (x 913.44 to 1,522.56 um, y 1,239.84 to 1,980.72 um)
is kept free of cells, macros and Metal1 to Metal5 shapes for the display
PLL and its supply pads, and the chip may route there on any layer. The
block draws nothing on TopMetal2, which belongs to the chip. Signals use
Metal2 to Metal5 only.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Range (um)
   * - ``in_data``, ``in_valid``, ``in_ready``
     - west
     - y 1,530 to 1,740
   * - ``coef_*``
     - east
     - y 1,045 to 1,115
   * - ``hdr_*``
     - east
     - y 600 to 880
   * - clocks, resets, ``scan_*``, ``test_mode``
     - south
     - x 790 to 1,100
   * - ``VDD``, ``VSS``
     - TopMetal1 straps
     - vertical, 2.2 um wide at a pitch of 75.6 um

Supply
------

The supply pins are the vertical TopMetal1 straps. The chip is assumed to
cross them with horizontal TopMetal2 straps 10 um wide, ``VDD`` at
y = 50 + 200k um and ``VSS`` at y = 150 + 200k um, and to feed the block
through vias where a strap of one net crosses a pin of the same net. The
block's static IR-drop analysis takes those crossings as its ideal sources,
so its figure is the block's own share of the drop. The chip's share
(TopMetal2 and above) adds to it and must stay within what is left of 3%
per rail. One TopMetal1 strap (x 769.6 um) is cut between y 599 and
884.5 um, where the west and east macro columns leave a single passage for
signals, so a chip strap crossing there feeds nothing.

Clocks and resets
-----------------

``clk_core`` (8.474 ns) and ``clk_stream`` (10.0 ns) are asynchronous to
each other, and both run at 40 ns in scan shift. Each enters on the south
edge and drives its own tree inside the block. The SRAM clock pins are
taken 0.3 to 0.4 ns ahead of the register mean.

Either reset port resets the whole block. After any reset the host must
send at least 256 idle words (0x0000_0000) and then load the program, the
loop table and the task table again before ``START``, because their
contents are undefined after a reset.

Port budgets
------------

The block is timed with 5.0 ns of outside delay on the input stream, 3.4 ns
on the coefficient port and 3.8 ns on the header port, counted from the
mean clock arrival at the block's registers, with a ``sg13g2_buf_4``
driver and 20 fF of load (50 fF on ``in_ready``). Every output comes from a
flip-flop through one buffer.
