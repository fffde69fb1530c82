Jambolan-VLD verification
=========================

The block is verified at three levels: the reference model against the
H.264 syntax, the RTL against the model through the top-level bench, and
the layout against the RTL and the targets through the sign-off command
and a few checks of the project's own.

Reference model and decode program
----------------------------------

The reference decoder turns the RBSP of each NAL unit into the header and
coefficient words of the decode program's output. The generator encodes
random Baseline streams from syntax values it chose, and the decoder must
return those values. The instruction-level model runs the decode program
on the packet stream, and its port streams must equal the reference
decoder's on every generated case.

.. list-table::
   :header-rows: 1

   * - Test
     - Runs
     - Seen to fail on
   * - reference model self-test
     - 19 tests, 150 random streams, hand-typed CAVLC codes
     - one trailing-one sign bit flipped in a known block
   * - core model self-test
     - 37 tests: every instruction class, hazards, loops, the parser's
       ordering rules, the decode program on all five cases
     - one bit flipped in each case's last NAL unit (5 failures)

Bench
-----

The bench drives packets at the ports and compares every output word with
the expected streams. Its twelve runs are listed in ``design.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - 370 macroblocks at 82 bits each, outputs always ready; prints the
       cycles per macroblock
   * - ``test=traffic`` (three seeds)
     - short cases and the corner case (idr_pic_id 65,535), random gaps
       and back-pressure, re-split packets, unknown types, bad sync words,
       status replies inside and after slices, configuration behind a slice
   * - ``test=stall``
     - long back-pressure on both outputs, the FIFO full, status replies
       against a full header queue
   * - ``test=resets`` (two seeds)
     - each reset port alone and both together, 40 ns and longer, ten
       phases of ``clk_stream``, resets during a pointer crossing,
       ``in_valid`` high through the reset, reload and exact decode after
   * - ``test=resync``
     - a core reset at each word of a packet whose payload looks like
       headers; a 255-word idle run that must not resynchronize
   * - ``test=random_start`` (two seeds)
     - random inputs without reset, then a minimum-length reset and decode
   * - ``test=errors``
     - configuration before an end mark, zeroed slices, the discard count
       saturating, a last slice with nothing after it
   * - ``test=program``
     - directed programs against the core model: loops near their ends,
       the loop table, registers r25 and r26 to r63, illegal bundles, both
       slots on one memory, holds, long codes, extra ``runb``, empty end
       packets, and the latency from the input port to a header word

Each check of the bench was seen to fail: a flipped coefficient or header
bit, a flipped status bit, header data changing while not accepted,
``in_ready`` high in reset, an unknown ``hdr_valid``, and a corrupted
expected word. Sign-off measures line and branch coverage above 90% and
the mutation bars on these runs.

The FIFO-to-register latency cannot be isolated at the ports. The bench
bounds the time from an input handshake to the header word that carries
the decoded value at 13 core cycles (up to 4 for the pointer crossing, 6
for the specified latency, 3 to the header port) and measured 11 to 12.

Own checks of the layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Seen to fail on
   * - floorplan and scan targets: utilization, keep-out, pin sides,
       macro orientation, passages, routing layers, chains
     - ``check-floorplan``
     - a DEF with ``in_valid`` moved to the east edge
   * - scan shift through every chain
     - ``check-scan``, ``check-scan-routed``
     - two SCD pins swapped between chains; a flop's reset tied low;
       a ``scan_out`` gate tied high
   * - no unknown control output after reset, in three release orders
     - ``check-reset-x``
     - ``hdr_valid`` left without reset in a copy of the RTL
   * - hold buffers under 8% of cell area
     - ``checks``
     - a DEF with renamed cells (59%) and a cut-off DEF
   * - no TopMetal2 shape in the GDS
     - ``checks``
     - a GDS with one added box, and a missing file
   * - SRAM input hold at the fast corner with 60 ps of uncertainty
     - ``checks``
     - 300 ps of uncertainty
   * - clock-pin slew, where a mode constrains it
     - ``checks``
     - a 0.05 ns clock-path limit (no mode sets one, so it reports N/A)
   * - revision B's power grid: the supply nets' special wiring (Metal1
       rails, Metal5 straps, TopMetal1 straps and their vias) equal to
       revision A's
     - ``check-grid-b``
     - a copy of B's DEF with one Metal5 strap moved by 0.42 um
       (2 differences), one with a TopMetal1 strap and a TopVia1 via moved
       (4 differences), a cut-off DEF and a missing file

Revision B is compared with revision A's routed layout by sign-off's
``frozen`` check, which holds the ports, pins and their order, the outline,
the clock tree, the logic, the placement (every cell of A in its place, the
SRAMs among them) and the shapes on TopMetal1 and TopVia1, which carry only
the grid. It cannot hold Metal1 and Metal5 as layers, because signals share
them, so ``check-grid-b`` compares the supply nets' special wiring of the
two DEFs piece by piece and fails on any difference. ``eco-b-report`` holds
the share of changed instances to 4%.

Known weaknesses
----------------

Six mutants survive, within the bars. Four change only timing that the
specification leaves free or state that reset makes unreachable: a
redundant compare in the D-stage hold, an inverted clock of one register
file entry (the bypass covers the early write), the FIFO pointer
synchronizer's first stage without reset, and an extra hold after every
load. A bypass select bit stuck at 0 and the FIFO full look-ahead stuck at
0 (the skid buffer takes the extra word) have no test that shows them yet.

A status reply inside a slice is checked to lie within a range of words,
not in an exact place. The eight-entry header queue and the rule that a
reply goes first when both enter in one cycle are not visible at the ports.
The reset check sees unknown values only where they reach an output with
idle inputs.
