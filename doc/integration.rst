Jambolan-VLD integration notes
==============================

Jambolan-VLD is delivered as a hard block, ``jambolan_vld``, of 1,522.56 by
1,980.72 um with its own power grid up to TopMetal1. From release 1.3 it
comes in four revisions with the same outline, pins, SRAMs and power grid,
five from release 1.5 with A2, and from release 1.4 also as revision D for a second chip, in a smaller
outline of its own (see "Revision D"). From release 1.8 revision E holds
2,048 program bundles in a larger outline of its own (see "Revision E").
Revision A is the base and carries spare cells. Revision A1 is A with
status bit 26 as the truncation flag, and from release 1.5 revision A2 is
A1 with only the program bank that may be read enabled, for 27.6 mW at the
workload against A1's 34.5 mW. Each is laid out from its own sources with
A's floorplan and pins and has a mask set of its own.
Revision B, the automotive stepping, is an ECO on A1's routed layout for
60 ps of hold uncertainty and a 1.0 ns transition limit, so it carries the
flag too. Revision C is a 130 MHz grade with A1's function and a mask set
of its own, laid out afresh with A's pins and grid plan, so that it drops
into A's place. B and B1 keep A1's and A2's clock trees, and every other
revision has its own.
This document gives what the chip needs to place, feed, clock and drive
any of them.

Deliverables
------------

Each revision is built from its own routed database. Revisions A1 and A2
are laid out from their patched copies by A's stage scripts, settings,
floorplan and pins in ``build/a1`` and ``build/a2``. Revision B's ECO
starts from A1's routed database and reads A1's sign-off parasitics.
Revision C is built from A1's patched sources in ``build/c`` with A's
stage scripts and ends with an ECO stage of its own on its routed
database, and so is revision D in ``build/d`` on A1's copy of the sources.
The steppings C1 and D1 are built by C's and D's flows on A2's copy in
``build/c1`` and ``build/d1``, and B1 is B's ECO on A2's routed database
with A2's sign-off parasitics (see "Steppings B1, C1 and D1" below). E is
built in ``build/e`` from A2's copy with E's patches. ``make layouts``
builds the eight layouts that need no sign-off first, and ``make
signoff`` signs off A, then A1, A2, B, C, D, C1, D1, B1 and E, so that B
and B1 follow the sign-offs whose parasitics they read. ``make views``
afterwards writes all ten sets.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision A1
     - Revision A2
     - Revision B
     - Revision C
     - Revision D
   * - Routed database, DEF, netlist
     - ``build/backend/route/jambolan_vld.{odb,def,v}`` (``make route``)
     - ``build/a1/backend/route/jambolan_vld.{odb,def,v}`` (``make a1-route``)
     - ``build/a2/backend/route/jambolan_vld.{odb,def,v}`` (``make a2-route``)
     - ``build/eco_b/jambolan_vld_b.{odb,def,v}`` (``make eco-b``)
     - ``build/c/backend/eco/jambolan_vld.{odb,def,v}`` (``make c-eco``)
     - ``build/d/backend/eco/jambolan_vld.{odb,def,v}`` (``make d-eco``)
   * - GDS
     - ``build/backend/gds/jambolan_vld.gds`` (``make gds``)
     - ``build/a1/backend/gds/jambolan_vld.gds`` (``make a1-gds``)
     - ``build/a2/backend/gds/jambolan_vld.gds`` (``make a2-gds``)
     - ``build/eco_b/gds/jambolan_vld_b.gds`` (``make gds-b``)
     - ``build/c/backend/eco/gds/jambolan_vld.gds`` (``make c-gds``)
     - ``build/d/backend/eco/gds/jambolan_vld.gds`` (``make d-gds``)
   * - Views
     - ``build/backend/views``
     - ``build/a1/backend/views``
     - ``build/a2/backend/views``
     - ``build/eco_b/views``
     - ``build/c/backend/views``
     - ``build/d/backend/views``
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - as A
     - as A
     - ``constraints/func_b.sdc``, ``constraints/shift_b.sdc``
     - ``constraints/func_c.sdc``, ``constraints/shift_c.sdc``
     - as A
   * - RTL
     - ``rtl/``
     - ``rtl/`` with ``eco/a1/rtl.patch`` (``build/a1/src``)
     - A1's copy with ``eco/a2/rtl.patch`` (``build/a2/src``)
     - as A1
     - as A1 (``build/c/src``)
     - A1's copy (``build/a1/src``)
   * - Sign-off configuration
     - ``signoff/jambolan_vld.toml``
     - ``signoff/jambolan_vld_a1.toml``
     - ``signoff/jambolan_vld_a2.toml``
     - ``signoff/jambolan_vld_b.toml``
     - ``signoff/jambolan_vld_c.toml``
     - ``signoff/jambolan_vld_d.toml``

Steppings and masks
-------------------

Every revision has a mask set of its own. A1, A2, C1 and D1 are placed,
clocked and routed afresh, and B and B1 are B's ECO, which adds buffers to
A1's and A2's routed layouts and fills around them again. ``make
mask-diff-b`` and ``make mask-diff-b1`` report the layers on which B and
B1 differ from their starts. In release 1.2 ``make mask-diff-b`` found
Activ, pSD, GatPoly, Cont, Metal1 to Metal5 and Via1 to Via4 changed
against A1: a full mask set less NWell and the TopMetal layers.

Spare cells
~~~~~~~~~~~

Each revision that is laid out afresh (A, A1, A2, C, C1, D, D1 and E)
carries spare groups of its own, placed by the rules of the
specification's "Spare cells" section on its own placement, and no
revision of this release uses a spare. B and B1 keep A1's and A2's.
Revision A has 42 groups.

The next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change made in metal alone on a routed revision takes these steps:

#. Write the RTL change as a patch in ``eco/`` against ``rtl/``, with the
   model's and the bench's, and apply it to a copy (``make a1-source``
   shows how); ``rtl/`` stays as the base was signed off.
#. Synthesize the copy (``make a1-synth``); that netlist is the reference
   of the equivalence proof.
#. Map the change onto the spares of the routed base: a script in the
   manner of ``flow/eco_a1_plan.tcl`` finds the nets by the registers and
   gates around them, takes the nearest free spares of each kind, and
   writes a change list of ``cut`` and ``join`` lines; the list is read,
   checked by hand and committed.
#. Apply the list on the routed database (``flow/eco_a1.tcl``): reconnection,
   incremental global route, detailed route, antenna repair by the router
   or by open spare diodes, and a stop on any cell added, removed, resized
   or moved.
#. Check: the mask layers against the base's GDS (``flow/mask_diff.py``
   with ``--allow``, so that only metal and via layers may differ), the
   equivalence of the routed netlist with the patched RTL, the scan shift
   through every chain (a new register joins a chain by metal, at a
   flip-flop of its own clock leaf), ``make check-spares`` with the used
   spares exempt, the power grid against the base's, and sign-off with a
   ``[frozen]`` table whose start is the base's DEF and that keeps
   ``base_layers``, pins and outline.
#. Start revision B's ECO from the new stepping's layout (the ``eco_b``
   calls at the end of ``flow/revisions.mk``), so that revision B carries
   the change.

Views
-----

The three view folders hold the same files, named after the cell
``jambolan_vld``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``jambolan_vld.gds``
     - the block with the kit's cells and SRAMs merged
   * - LEF
     - ``jambolan_vld.lef``
     - abstract with pins, obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``jambolan_vld_{slow,typ,fast}.lib``
     - one timing model for each corner, each written in a session of its
       own from the functional constraints without driving cells
   * - netlist
     - ``jambolan_vld.v``
     - the routed Verilog netlist
   * - SPEF
     - ``jambolan_vld_{slow,typ,fast}.spef``
     - parasitics for each corner
   * - SDC
     - ``jambolan_vld_func.sdc``, ``jambolan_vld_shift.sdc``
     - the constraints of both modes as the timer holds them on the routed
       block, without driving cells and with each port budget's reference
       pin written out, so that the files stand alone

Revision A1's LEF is written from A1's database and must equal A's, as
must A2's and C1's, because they are laid out on A's pins and outline. B's
must equal A1's and B1's A2's, because the ECO freezes pins and outline,
and D1's must equal D's. ``make views`` compares each pair without the
antenna areas of the pins, which follow the wiring on the port nets that
an ECO may change, and stops if they differ. B's LEF equalled A's in the
release runs 25 (1.0) and 32 (1.1). B's Liberty views carry B's 1.0 ns
transition limit, so their tables stop at 1.0 ns.

The SPEF of the typical corner is extracted with the kit's pattern rules
for OpenRCX, as sign-off extracts it, with the technology LEF's cut
resistance. The slow and fast SPEFs are the typical one with every
capacitance, grounded and coupling, scaled by 1.12 and 0.88, as the unit
line of sign-off's files for those corners scales it (run 34; release 1.1
scaled the grounded part alone), and resistance left as extracted. The kit's per-corner rule
files (minimum, nominal and maximum, derived from Magic's extraction
parameters) were not used, because their nominal set gave 2.65 times the
total capacitance of the pattern rules on A's routed layout (run 24), so
their corners do not bracket the extraction that the block was signed off
with.

Timing reports
--------------

``make views`` also times each revision's routed database with that
revision's sign-off slow parasitics
(``build/signoff/jambolan_vld/parasitics/slow_1p08V_125C.spef`` for A,
``build/signoff/a1/parasitics/slow_1p08V_125C.spef`` for A1,
``build/signoff/b/parasitics/slow_1p08V_125C.spef`` for B, and
``build/signoff/c`` and ``build/signoff/d`` for C and D), the slow
libraries, the revision's functional constraints and propagated clocks, in
``flow/handoff_timing.tcl``. It writes three reports into the revision's
view folder. A clock arrival is taken midway between the early and the late
arrival, as sign-off takes the insertion delay. The script writes no report
and stops with an error when a net with a load has no parasitics, or when a
clock, a reset port, a synchronizer pin, a path under a crossing bound or
the clock of an SRAM clock pin is missing.

.. list-table::
   :header-rows: 1

   * - Report
     - Content
   * - ``crossing_bounds.rpt``
     - the worst path under each crossing bound (write pointer, read
       pointer, reset assertion), with its limit, its slack and the number
       of synchronizer bits or reset ports timed
   * - ``sram_clock_leads.rpt``
     - every SRAM clock pin with its clock, its arrival, the mean register
       arrival of that clock and the lead between the two
   * - ``register_skew.rpt``
     - for each clock tree, the register clock pins without SRAM pins and
       clock gates, with their count, earliest, latest and mean arrival and
       the spread between earliest and latest
   * - ``port_paths_slow.rpt``, ``port_paths_fast.rpt``
     - for each interface, the worst setup (slow corner) or hold (fast
       corner) path of its inputs and of its outputs, with the port budget
       read from the constraints, timed one corner in a session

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

``clk_core`` (8.474 ns in A, A1 and B, 7.692 ns in C) and ``clk_stream``
(10.0 ns) are asynchronous to each other, and both run at 40 ns in scan
shift. Each enters on the south
edge and drives its own tree inside the block. In release 1.2 the clock
pins of the program banks, the nonzero-count memory and the FIFO's read
port are taken 0.31 to 0.42 ns ahead of the mean register arrival of their
clock at the slow corner, and those of the coefficient banks and the
parameter memory 0.03 to 0.05 ns ahead, because their branches have no net
with a free load; the FIFO's write clock is not taken ahead. Each pin's arrival and lead are in ``sram_clock_leads.rpt``
of the revision's view folder.

The chip must balance its clock distribution against the block's insertion
delay, the mean arrival from the clock port to the block's registers. The
figures below are from revision A's sign-off in run 35 (release 1.1 in
brackets). A1 and A2 have trees of their own built by A's settings, and B
and B1 keep A1's and A2's. Sign-off's clock skew is 0.223 ns (0.143 ns in
1.1).

Sign-off's skew and insertion delay are taken over the register clock pins
alone. The SRAM clock pins, which lead on purpose, are left out of both.
``register_skew.rpt`` in each view folder gives the same figures for each
tree (count, earliest, latest and mean arrival, and the spread), so that a
change to the clock tree can be judged against them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 1.358 (1.800)
     - 0.863 (1.105)
     - 0.585 (0.711)
   * - ``clk_stream``
     - 1.097 (0.926)
     - 0.678 (0.590)
     - 0.445 (0.399)

Either reset port resets the whole block and empties the loop stack.
After any reset the host must send at least 256 idle words (0x0000_0000)
and then load the program and the task table again before ``START``,
because their contents are undefined after a reset.

Port budgets
------------

The block is timed with 5.0 ns of outside delay on the input stream, 3.4 ns
on the coefficient port and 3.8 ns on the header port, counted from the
mean clock arrival at the block's registers, with a ``sg13g2_buf_4``
driver and 20 fF of load (50 fF on ``in_ready``). Every output comes from a
flip-flop through one buffer.

Assumptions about the chip
--------------------------

Sign-off of the three revisions rests on these assumptions about the chip. Each
must hold in the chip's own sign-off.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Value
     - Used by
   * - TopMetal2 supply straps
     - horizontal, 10 um wide, ``VDD`` at y = 50 + 200k um and ``VSS``
       at y = 150 + 200k um, joined to every TopMetal1 pin of the same
       net that they cross
     - the IR-drop sources; the block's own drop was 0.070% (revision A's
       sign-off in run 35)
   * - Keep-out users
     - the display PLL and its supply pads, which may route on any layer
       in the north-east corner
     - floorplan; nothing of the block lies there on Metal1 to Metal5
   * - TopMetal2
     - the chip's alone, the block draws nothing on it
     - routing, TopMetal2 check
   * - Input drivers
     - ``sg13g2_buf_4`` on every input
     - port budgets; the views leave it out, as the chip's netlist
       supplies the real driver
   * - Output loads
     - 20 fF, 50 fF on ``in_ready``
     - port budgets, transition limits
   * - Port budgets
     - outside delay of 5.0 ns (``in_*``), 3.4 ns (``coef_*``) and 3.8 ns
       (``hdr_*``) in func and 10 ns on every port in shift, 0 ns for
       hold, counted from the mean clock arrival above
     - port paths below
   * - Resets
     - asserted asynchronously, each reset port reaching every flip-flop
       within one core period (8.474 ns)
     - crossing bounds below
   * - Test inputs
     - ``test_mode`` and ``scan_en`` held low in functional operation and
       high in shift
     - case analysis of both modes

Hand-off note
-------------

The three revisions of release 1.2 passed sign-off in runs 35 to 37 and
again under the release bars in the release run (run 38), as SIGNOFF PASS
``jambolan_vld``, ``jambolan_vld-a1`` and ``jambolan_vld-b``. The figures
here were read from the sign-off reports of runs 35 to 37. Slack is in
ns, at the slow corner for setup and the fast corner for hold, in mode
func unless the row says shift.

Revision A
~~~~~~~~~~

The database, GDS and views are those listed under Deliverables. Revision
A has no ECO; it is release 1.1's RTL with the parser mend of release 1.9
and 42 spare groups (840 cells, 10,440 um2) in its base layers.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``A_DOUT[59]`` of program bank 0 to ``u_fetch.d_bank0[59]``
     - +0.727
     - a program-bank read into its capture register, of which the SRAM's
       clock-to-output takes 6.82 ns at this corner
   * - hold, func, fast
     - ``u_packet.pk_prog_data[48]`` to ``A_DIN[48]`` of program bank 0
     - +0.087
     - the SRAM's data-input hold time of 0.35 ns
   * - hold, shift, fast
     - ``u_coef_asm.g_tag_bank[1].g_tag[31].value[1]`` to the scan input of
       ``g_tag[30].value[2]``
     - +0.104
     - one scan flip-flop straight into the next, behind two block-tag
       clock gates

Revision A1
~~~~~~~~~~~

A1 is laid out from its patched copy by A's stage scripts, settings,
floorplan and pins, with a placement, clock tree, spare groups and mask
set of its own. Its routed netlist is checked against the patched RTL by
the equivalence checker (``make eco-a1-equivalence``) and by sign-off's
own checks. Its worst paths in run 36 gave +0.727 ns of setup, +0.087 ns
of hold in func and +0.104 ns in shift.

Revision A2
~~~~~~~~~~~

A2 is laid out from its patched copy as A1 is. Nothing changes for the
chip: the pins, the outline and the grid plan are A's, the LEF differs
from A's only in antenna areas, which ``make views`` checks, and every
cycle at the ports is A1's. Its placement, clock tree, spare groups and
mask set are its own, and its routed netlist is checked against A2's
patched RTL (``make eco-a2-equivalence``).

Its worst paths in run 45 gave +0.727 ns of setup, +0.087 ns of hold in
func and +0.104 ns in shift. The program banks' ``A_MEN`` have +2.646 and
+3.144 ns of setup at the slow corner, +0.716 and +0.789 ns of hold at the
fast one, and transitions of at most 0.208 ns against 0.595 ns
(``bank_enable_pins.rpt`` in A2's view folder). Power at the workload is
27.57 mW against A1's 34.49 mW. Its port paths give setup of at least
+1.851 ns (``coef_ready``) and hold of at least +0.113 ns
(``in_data[1]``). Revision B stays B's ECO on A1, B1 is the same ECO on
A2, and C1 and D1 are C's and D's flows on A2's copy ("Steppings B1, C1
and D1" below).

Revision B
~~~~~~~~~~

Revision B adds 52 buffers to A1's 34,668 instances (0.150%, limit 4%)
and changes no cell of A1. The buffers are listed in
``eco/revision_b_cells.txt``. Under B's constraints revision A1 has 17
pins over the 1.0 ns transition limit or its load limits, so the
transition repair placed 43 buffers (``sg13g2_buf_1`` to
``sg13g2_buf_4``), and hold repair with B's 60 ps of uncertainty placed 9
hold buffers (``sg13g2_buf_1``) on ends that met hold by less than the
allowance for coupling and variation.

Every cell of A1 keeps its size and its site. The repairs only add
buffers, and a cell that a repair nudges aside is put back on its own
site before the new cells are legalized. The ECO report counts 52 cells
added, none resized and none moved, and sign-off's frozen check, whose
start is A1's DEF, passed all nine of its items (ports, pins, pin order,
outline, clock tree, logic, placement, TopMetal1 and TopVia1).

The equivalence checker found B's routed netlist equivalent to A1's
patched RTL (``make eco-b-equivalence``). It compared the block's outputs
from a reset of both ports, with registers not paired one to one,
``scan_en`` held low and the seven SRAMs compared at their pins. Fill
cells were dropped and cells that only load a net were left out. Clock
and reset glitches were not looked for. Sign-off's own equivalence
checks, of B's netlist against A1's synthesized one and against the
patched RTL, passed as well.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``A_DOUT[59]`` of program bank 0 to ``u_fetch.d_bank0[59]``
     - +0.727
     - as in A
   * - hold, func, fast
     - ``u_packet.pk_prog_data[48]`` to ``A_DIN[48]`` of program bank 0
     - +0.070
     - as in A, 17 ps less for the larger hold uncertainty
   * - hold, shift, fast
     - ``u_coef_asm.coef_valid`` to the scan input of
       ``u_coef_asm.cap_q[1][54]``
     - +0.091
     - one scan flip-flop straight into the next

Revision C
~~~~~~~~~~

Revision C runs ``clk_core`` at 7.692 ns (130 MHz) with A1's function. It
has A's outline, pins, supply pins and grid plan, so its LEF equals A's
but for the pins' antenna areas, and it takes A's place in the chip with
the chip's own timing views taken at 130 MHz (``build/c/backend/views``:
Liberty at each corner from ``constraints/func_c.sdc``, SDC of both
modes). Its cells, clock tree and masks are its own. Its sign-off (run 40)
passed as SIGNOFF PASS ``jambolan_vld-c``.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``u_fetch.d_bank0[53]`` to ``u_decode.e_register[113]``
     - +0.314
     - the decode stage's operand load from the captured bundle
   * - setup, program-bank read
     - ``A_DOUT[26]`` of program bank 1 to ``u_fetch.d_bank1[26]``
     - +0.466
     - 6.82 ns of clock-to-output with a 0.52 ns lead seen by the path
   * - setup, redirect
     - ``u_fetch.d_bank0[53]`` to ``A_ADDR[7]`` of program bank 0
     - +0.501
     - the next-PC select, which the banks' lead shortens
   * - hold, func, fast
     - ``u_packet.pk_prog_data[8]`` to ``A_DIN[8]`` of program bank 1
     - +0.067
     - the SRAM's data-input hold, as in A
   * - hold, shift, fast
     - ``u_coef_asm.g_level[5].lst_value[5]`` to the scan input of
       ``g_level[1].lst_value[5]``
     - +0.103
     - one scan flip-flop straight into the next

The SRAM clock pins lead the mean register arrival of ``clk_core`` at the
slow corner by 0.845 ns (program bank 0), 0.576 ns (bank 1) and 0.800 ns
(the FIFO's read port), and the 256-word macros sit on their leaves
(-0.047 to +0.070 ns), as ``sram_clock_leads.rpt`` gives them. The
insertion delay of ``clk_core`` is 1.857 ns at the slow corner against
A's 1.358 ns, and its register skew 0.154 ns, over the specification's
0.15 ns (listed). Power at the workload is 38.76 mW at 130 MHz (0.298 mW a
MHz) against A's 34.49 mW at 118 MHz (0.292 mW a MHz), and the static IR
drop 0.076% (A 0.070%).

Revision D
~~~~~~~~~~

Revision D is the block for the second chip, whose display PLL lies
elsewhere: A1's function at A's clocks, budgets, modes and power rules, in
an outline of 1,263.36 by 1,640.52 um with no keep-out. Its pins, LEF,
views, power-source file and masks are its own, so it does not drop into
A's place. Its sign-off (run 43) passed as SIGNOFF PASS
``jambolan_vld-d``; its views are in ``build/d/backend/views``, written
from the functional constraints at each corner as A's are.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - As placed (um)
     - Allowed span (um)
   * - ``in_*`` (33 inputs, ``in_ready``)
     - west, Metal3
     - y 1,369.8 to 1,397.6
     - y 1,200 to 1,410
   * - ``coef_*``
     - east, Metal3
     - y 1,090.1 to 1,152.3
     - y 1,090 to 1,160
   * - ``hdr_*``
     - east, Metal3
     - y 785.2 to 905.3
     - y 600 to 920
   * - ``clk_stream``, ``clk_core``
     - south, Metal2
     - x 800.4, 801.4
     - x 800 to 1,250
   * - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal2
     - x 802.3 to 1,249.7
     - x 800 to 1,250
   * - ``VDD``
     - 17 TopMetal1 straps, 2.2 um wide, full height
     - x 51.4 to 1,261.0 at a 75.6 um pitch
     -
   * - ``VSS``
     - 17 TopMetal1 straps, 2.2 um wide
     - x 13.6 to 1,223.2 at a 75.6 um pitch
     -

The ``VSS`` strap at x 769.6 is cut from y 597.1 to 966.6 over the window
between the nonzero-count memory and coefficient bank 0, where its via
stacks crowded the routing; every other strap runs the full height. The
second chip's TopMetal2 straps should not rely on that strap between those
heights. The IR run takes the chip's TopMetal2 straps as in A, 10 um wide
at a 200 um pitch (``VDD`` from y 50, ``VSS`` from y 150), which gives
136 ``VDD`` and 134 ``VSS`` feed points (``signoff/power_sources_d.toml``,
from ``make d-power-sources``); the static IR drop is 0.064%.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - program bank 0's ``A_DOUT[26]`` to ``u_fetch.d_bank0[26]``
     - +0.545
     - 6.80 ns of clock-to-output with a 0.36 ns lead seen by the path
   * - setup, window loop
     - ``u_decode.e_bs_op[3]`` to ``u_bitstream.win_q[61]``
     - +0.563
     - the decode stage's operation into the bitstream window, from the
       window to the north strip
   * - hold, func, fast
     - ``u_stream_in`` write data to the FIFO's ``A_DIN[21]``
     - +0.079
     - the SRAM's data-input hold, as in A
   * - hold, shift, fast
     - a scan flip-flop of ``u_regfile`` into the next
     - +0.094
     - one scan flip-flop straight into the next

The SRAM clock pins lead the mean register arrival of ``clk_core`` at the
slow corner by 0.08 to 0.42 ns, the insertion delay of ``clk_core`` is
1.656 ns at the slow corner, and its register skew 0.208 ns, over the
specification's 0.15 ns (listed). Port paths on D's sign-off parasitics
(``port_paths_slow.rpt``, ``port_paths_fast.rpt``) give setup +1.554
(``in_*`` inputs, ``in_valid``), +1.165 (``coef_ready``), +1.639
(``hdr_ready``), +3.267 (coefficient outputs) and +3.399 (header outputs),
and hold of at least +0.119 ns. Power at the workload is 34.93 mW at
118 MHz.

Steppings B1, C1 and D1
~~~~~~~~~~~~~~~~~~~~~~~

B1, C1 and D1 are B, C and D with each program bank enabled only when it
may be read or is written, as A2 does (specification, "Steppings B1, C1
and D1"). Each drops into its base's place in its chip with nothing
changed at the boundary: its pins, outline and grid plan are its base's,
its LEF equals its base's but for antenna areas (``make views`` holds
B1's equal to A2's, C1's to A's and D1's to D's), its constraints are
the base's, and every cycle at the ports is A1's. C1 and D1 have a
placement and clock tree of their own, and B1 keeps A2's, as B keeps
A1's. Each has a mask set of its own.

.. list-table::
   :header-rows: 1

   * - Item
     - B1
     - C1
     - D1
   * - Built as
     - B's ECO on A2's routed layout, with A2's sign-off parasitics
     - C's stages, settings and ECO stage on A2's copy at 7.692 ns, on
       A's pins
     - D's stages, settings and ECO stage on A2's copy, on D's pins
   * - Routed database, DEF, netlist
     - ``build/b1/jambolan_vld_b1.{odb,def,v}`` (``make eco-b1``)
     - ``build/c1/backend/eco/jambolan_vld.{odb,def,v}`` (``make
       c1-eco``)
     - ``build/d1/backend/eco/jambolan_vld.{odb,def,v}`` (``make
       d1-eco``)
   * - GDS, views
     - ``build/b1/gds``, ``build/b1/views``
     - ``build/c1/backend/eco/gds``, ``build/c1/backend/views``
     - ``build/d1/backend/eco/gds``, ``build/d1/backend/views``
   * - Function
     - A2's patched copy, against which the final netlist is checked
     - as B1, at C's 7.692 ns
     - as B1
   * - Sign-off
     - ``signoff/jambolan_vld_b1.toml``
     - ``signoff/jambolan_vld_c1.toml``
     - ``signoff/jambolan_vld_d1.toml``

Revision E
~~~~~~~~~~

Revision E is the block for a chip whose decode program outgrows 1,024
bundles: A2's function with 2,048 program bundles in two
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, at A's clocks, port budgets,
modes and power rules, in an outline of 1,642.56 by 2,135.70 um with A's
north-east keep-out in proportion (x 985.44 to 1,642.56, y 1,338.12 to
2,135.70). Its pins, LEF, views, power-source file and masks are its own,
so it does not drop into A's place. A stream whose program stays within
bundles 0 to 1,023 and does not wrap at 1,023 gives A2's cycles at the
ports, and the packet fields that carry bundle address bit 10 are given
in the specification ("Revision E"). Its sign-off (run 54) passed as
SIGNOFF PASS ``jambolan_vld-e``.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision E
   * - Routed database, DEF, netlist
     - ``build/e/backend/eco/jambolan_vld.{odb,def,v}`` (``make e-eco``),
       equal to ``runs/revision_e.sha256`` (``make check-base-e``)
   * - GDS, views
     - ``build/e/backend/eco/gds/jambolan_vld.gds`` (``make e-gds``),
       ``build/e/backend/views`` (``make e-views``)
   * - Constraints
     - as A
   * - RTL
     - A2's copy with ``eco/e/rtl.patch`` (``build/e/src``, ``make
       e-source``)
   * - Sign-off configuration
     - ``signoff/jambolan_vld_e.toml``

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - As placed (um)
     - Allowed span (um)
   * - ``in_*`` (33 inputs, ``in_ready``)
     - west, Metal3
     - y 1,863.8 to 1,891.5
     - y 1,695 to 1,905
   * - ``coef_*``
     - east, Metal3
     - y 1,143.0 to 1,209.4
     - y 1,143 to 1,216
   * - ``hdr_*``
     - east, Metal3
     - y 823.8 to 879.3
     - y 530 to 880
   * - ``clk_stream``, ``clk_core``
     - south, Metal2
     - x 792.7, 849.4
     - x 792 to 850
   * - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal2
     - x 793.7 to 848.4
     - x 792 to 850
   * - ``VDD``
     - 22 TopMetal1 straps, 2.2 um wide, at a 75.6 um pitch
     - x 51.4 to 1,639.0
     -
   * - ``VSS``
     - 22 TopMetal1 straps, 2.2 um wide, at a 75.6 um pitch
     - x 13.6 to 1,601.2
     -

The south pins stand in the 73.6 um between the program banks' column and
the nonzero-count memory, where the clock roots enter. The straps west of
the keep-out run the full height, and those over the keep-out's columns
end below it. The IR run takes the chip's TopMetal2 straps as in A, 10 um
wide at a 200 um pitch, which gives 206 ``VDD`` and 184 ``VSS`` feed
points (``signoff/power_sources_e.toml``, from ``make e-power-sources``);
the static IR drop is 0.067%. Nothing is drawn on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``u_fetch.d_pc[10]`` to ``u_bitstream.lb_q[0]``
     - +0.669
     - decode's bank select into the bitstream unit's look-ahead
   * - setup, program bank read, slow
     - bank 1's ``A_DOUT[1]`` to ``u_fetch.d_bank1[1]``
     - +0.776
     - 7.69 ns of clock-to-output with a 0.725 ns lead seen by the path
   * - setup, redirect into ``A_ADDR``, slow
     - ``u_fetch.d_bank0[58]`` to bank 0's ``A_ADDR[4]``
     - +1.081
     - the redirect pays for the banks' lead
   * - hold, func, fast
     - ``u_packet.pk_prog_data[53]`` to bank 0's ``A_DIN[53]``
     - +0.090
     - the SRAM's data-input hold; every SRAM input also holds with 60 ps
   * - hold, shift, fast
     - a scan flip-flop of ``u_coef_asm`` into the next
     - +0.108
     - one scan flip-flop straight into the next

Each program bank's clock pin hangs on a branch of its own and leads the
mean register arrival of ``clk_core`` at the slow corner by 0.825 (bank 0)
and 0.817 ns (bank 1); the other macros lead by 0.26 to 0.33 ns. The
insertion delay of ``clk_core`` is 1.950 ns at the slow corner and its
register skew 0.127 ns. Port paths on E's sign-off parasitics
(``port_paths_slow.rpt``, ``port_paths_fast.rpt``) give setup +1.843
(``in_*`` inputs), +1.939 (``coef_ready``), +1.715 (``hdr_ready``),
+3.107 (coefficient outputs) and +2.916 (header outputs), and hold of at
least +0.108 ns. Power at the workload is 31.96 mW at 118 MHz, of which
program bank 0 takes 10.33 mW, because the workload's program lies in it.

Port paths
~~~~~~~~~~

The worst path of each interface against its budget, in mode func, as
release 1.1's sign-off (run 31) reported them for A and B. From release
1.3 ``make views`` writes each revision's port paths against their
budgets, from the revision's own sign-off parasitics, into
``port_paths_slow.rpt`` (setup) and ``port_paths_fast.rpt`` (hold) of its
view folder; their output slacks lie 11 to 105 ps below sign-off's on the
same paths, because the layout tool picks another reference register for
the port delays, so they err on the safe side. For C (run 40) they give
setup +3.161 (``in_*`` inputs), +1.112 (``coef_ready``), +1.506
(``hdr_ready``), +2.437 (coefficient outputs) and +2.248 (header outputs),
and hold of at least +0.123 ns. Outputs come from a flip-flop through one
buffer, so their margin is large. The worst inputs are the ``ready``
ports, which enable a whole output word. In release 1.2 the worst output
path over all interfaces has +3.149 ns of setup (``hdr_data[28]``) and
+0.227 ns of hold (``coef_data[53]``, fast) in A, A1 and B.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Worst path
     - A
     - B
   * - ``in_*``, 5.0 ns
     - setup, slow
     - ``in_valid`` to ``u_stream_in.spare_data[25]``
     - +3.118
     - +3.118
   * -
     - setup, slow, output
     - ``in_ready``
     - +3.986
     - +3.986
   * -
     - hold, fast
     - ``in_data[1]`` to ``u_stream_in.head_data[1]``
     - +0.118
     - +0.098
   * - ``coef_*``, 3.4 ns
     - setup, slow
     - ``coef_ready`` to ``u_coef_asm.coef_data[0]``
     - +1.817
     - +1.816
   * -
     - setup, slow, output
     - ``coef_data[2]`` in A, ``coef_data[9]`` in B
     - +3.193
     - +3.397
   * -
     - hold, fast, output
     - ``coef_data[58]``
     - +0.245
     - +0.225
   * - ``hdr_*``, 3.8 ns
     - setup, slow
     - ``hdr_ready`` to ``u_hdr_out.hdr_data[25]``
     - +1.844
     - +1.844
   * -
     - setup, slow, output
     - ``hdr_data[18]``
     - +3.096
     - +3.096
   * -
     - hold, fast
     - ``hdr_ready`` to ``u_hdr_out.spare_valid``
     - +0.232
     - +0.212

Crossing bounds
~~~~~~~~~~~~~~~

Each bound is one core period (8.474 ns) from the launching register or
port, without clock latency, at the slow corner. The figures are release
1.2's. Every synchronizer sits beside its source, so each path is little
more than a clock-to-output.

.. list-table::
   :header-rows: 1

   * - Bound
     - Worst path
     - A
     - B
   * - FIFO write pointer into ``clk_core``
     - ``u_stream_in.write_pointer_gray[4]`` to
       ``u_packet.u_write_pointer_sync.first_stage[4]``
     - +7.688
     - +7.688
   * - FIFO read pointer into ``clk_stream``
     - ``u_packet.read_pointer_gray[2]`` to
       ``u_stream_in.u_read_pointer_sync.first_stage[2]``
     - +7.614
     - +7.614
   * - reset assertion
     - ``rst_core_n`` to ``u_stream_reset.second_stage``
     - +6.301
     - +6.258

The reset bound has 0.7 ns less than in release 1.0, because the stream
reset synchronizer now sits with the other ``clk_stream`` registers, 1.7 mm
from the reset ports.

The bounds are reported by ``make views`` in ``crossing_bounds.rpt`` of
each revision's view folder (Timing reports above), from which the figures
above are taken. On the layouts of release 1.0 the report gave the same
slack as sign-off to 0.1 ps in both revisions. Sign-off's path report shows the read-pointer and reset bounds,
and its slack table of every pin (``timing/func/slow_1p08V_125C/sta.tsv``
in ``build/signoff/jambolan_vld`` and ``build/signoff/b``) the
write-pointer bound. The report reads the SRAM Liberty files from the
kit's SRAM folder, while sign-off reads the 512x64 and 256x64 views from
the platform's library folder. The two differ only in how the capacitance
limit of the read-data pins is written, and neither crossing path runs
through an SRAM.
