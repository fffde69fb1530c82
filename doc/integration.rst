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
A1 with only the program bank that may be read enabled, for 27.8 mW at the
workload against A's 34.7 mW on the layouts of run 56. Each is laid out
from its own sources with A's floorplan and pins and has a mask set of its
own.
Revision B, the automotive stepping, is an ECO on A1's final layout for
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
     - ``build/a1/backend/eco/jambolan_vld.{odb,def,v}`` (``make a1-eco``)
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
B1 differ from their starts. In run 56 ``make mask-diff-b1`` found Activ,
pSD, GatPoly, Cont, Metal1 to Metal5 and Via1 to Via4 changed against A2,
a full mask set less NWell and the TopMetal layers. ``make mask-diff-b``
found the same layers but pSD changed against A1's final layout.

Spare cells
~~~~~~~~~~~

Each revision that is laid out afresh (A, A1, A2, C, C1, D, D1 and E)
carries spare groups of its own, placed by the rules of the
specification's "Spare cells" section on its own placement, and no
revision of this release uses a spare. B and B1 keep A1's and A2's. In
run 56 the layouts on A's outline (A, A1, A2, C and C1) have 42 groups
each (840 cells, 10,440 um2), D and D1 have 30 (600 cells, 7,457 um2) and
E has 52 (1,040 cells, 12,926 um2).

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
shift. Each enters on the south edge and drives its own tree inside the
block. The clock pins of the program banks, the nonzero-count memory and
the FIFO's read port are taken ahead of the mean register arrival of
their clock by the tree stage, in A's windows of 0.25 to 0.45 ns at the
slow corner, and a pin whose branch has no net with a free load stays
near its leaf. The FIFO's write clock is not taken ahead. Each pin's
arrival and lead are in ``sram_clock_leads.rpt`` of the revision's view
folder. In A as laid out in run 56 the program banks lead by 0.338 and
0.339 ns, the FIFO's read port by 0.397 ns, the nonzero-count memory by
0.357 ns and the parameter memory by 0.381 ns, and the coefficient banks
stay near their leaves (0.059 and 0.067 ns).

The chip must balance its clock distribution against the block's insertion
delay, the mean arrival from the clock port to the block's registers. The
figures below are from revision A's sign-off in run 56. A1 and A2 have
trees of their own built by A's settings (``clk_core`` at 1.518 and
1.402 ns at the slow corner), and B and B1 keep A1's and A2's. Sign-off's
clock skew of ``clk_core`` in A is 0.288 ns.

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
     - 1.725
     - 1.047
     - 0.678
   * - ``clk_stream``
     - 1.033
     - 0.642
     - 0.422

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

Sign-off of every revision rests on these assumptions about the chip. Each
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
     - the IR-drop sources; the block's own drop is 0.063% (revision A's
       sign-off in run 56)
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

The figures here are sign-off's on release 1.9's layouts (runs 56 and 57).
Release 1.10 lays every revision out again (run 58); its sign-off figures
are in the README and the release notes, and the paths named here may
differ on those layouts. Slack is in
ns, at the slow corner for setup and the fast corner for hold, in mode
func unless the row says shift. Revision A's, A2's, C1's and E's sign-offs
in run 56 ran every check. The other revisions' figures come from record
runs of the layout checks, which leave out coverage, the mutant draw, gate
simulation, equivalence, DRC and LVS, on the same layouts.

Revision A
~~~~~~~~~~

The database, GDS and views are those listed under Deliverables. Revision
A has no ECO; it is release 1.1's RTL with the parser mend of release 1.9
and 42 spare groups (840 cells, 10,440 um2) in its base layers. Its
sign-off in run 56 passed every layout, timing, power and equivalence
check and failed the mutant bar alone, with 25 of 30 caught (83.3%
against 85%, see the verification's "Known weaknesses"). ``jambolan_vld``
is therefore not SIGNOFF PASS on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``u_lsu.w_select0[1]`` to ``u_bitstream.lb_q[2]``
     - +0.721
     - from the load/store unit into the bitstream unit's look-ahead
   * - setup, program-bank read
     - ``A_DOUT[8]`` of program bank 0 to ``u_fetch.d_bank0[8]``
     - +0.945
     - a program-bank read into its capture register
   * - hold, func, fast
     - ``u_coef_asm.g_tag_bank[0].g_tag[17].value[3]`` to the scan input of
       ``u_coef_asm.p1_tag_q[3]``
     - +0.066
     - one scan flip-flop straight into the next, timed in func too
   * - hold, SRAM input, fast
     - ``u_packet.pk_prog_data[0]`` to ``A_DIN[0]`` of program bank 0
     - +0.076
     - the SRAM's data-input hold time
   * - hold, shift, fast
     - the same scan path as in func
     - +0.066
     - one scan flip-flop straight into the next

Revision A1
~~~~~~~~~~~

A1 is laid out from its patched copy by A's stage scripts, settings,
floorplan and pins, with a placement, clock tree, spare groups and mask
set of its own. Two settings differ from A's. Its tree stage sizes the
drivers of the SRAM clock pins up to ``sg13g2_buf_8``
(``SRAM_TAP_MIN_DRIVE``), because the parameter memory's ``A_CLK`` saw
0.632 ns of transition against the macro's 0.595 ns on A1's first layout
of run 56. It also takes C's last ECO stage on its routed layout, because
the routed layout left the ``SCE`` pins of the stream reset synchronizer
at 1.546 ns against 1.5 ns at the slow corner. A1's final database is
therefore ``build/a1/backend/eco/jambolan_vld.{odb,def,v}``. Its netlist is
checked against the patched RTL by the equivalence checker (``make
eco-a1-equivalence``) and by sign-off's own checks.

A1's whole sign-off of run 56 on the final layout passed every check but
the mutant bar (see the verification's "Truncation flag of revision A1"),
with +0.736 ns of setup (program bank 0's ``A_DOUT[13]`` to
``u_fetch.d_bank0[13]``), +0.061 ns of hold in func
(``u_packet.pk_prog_data[49]`` to program bank 1's ``A_DIN[49]``) and
+0.106 ns in shift. Its insertion delay is 1.518 ns at the slow corner,
sign-off's skew of its register clock pins 0.293 ns, over the
specification's 0.15 ns, and its power at the workload 34.72 mW.

Revision A2
~~~~~~~~~~~

A2 is laid out from its patched copy as A1 is. Nothing changes for the
chip: the pins, the outline and the grid plan are A's, the LEF differs
from A's only in antenna areas, which ``make views`` checks, and every
cycle at the ports is A1's. Its placement, clock tree, spare groups and
mask set are its own, and its routed netlist is checked against A2's
patched RTL (``make eco-a2-equivalence``).

Its sign-off in run 57 passed as SIGNOFF PASS ``jambolan_vld-a2``, with
+0.647 ns of setup (``u_fetch.d_pc[9]`` to ``u_decode.e_register[40]``),
+0.055 ns of hold in func (``u_coef_asm.cp_q[3][49]`` to coefficient bank
1's ``A_DIN[49]``) and +0.082 ns in shift. The program banks' ``A_MEN``
have +3.644 and +4.186 ns of setup at the slow corner and +0.486 and
+0.515 ns of hold at the fast one. The register skew of ``clk_core`` is
0.167 ns (``register_skew.rpt``), over the specification's 0.15 ns, a miss
that stands among the pending items as ``a2-register-skew``. Power at the
workload is 28.47 mW against A's 34.72 mW. Its port paths (run 57) give
setup of at least +1.773 ns (``coef_ready``) and hold of at least +0.115
ns (``in_data[0]``). Revision B stays B's ECO on A1, B1 is the same ECO on
A2, and C1 and D1 are C's and D's flows on A2's copy ("Steppings B1, C1
and D1" below).

Revision B
~~~~~~~~~~

On A1's final layout of run 56 revision B adds 39 buffers to A1's 34,633
instances (0.113%, limit 4%) and changes no cell of A1. The buffers are
listed in ``build/eco_b/eco_cells.txt``. Under B's constraints A1's
layout has 24 pins over the 1.0 ns transition limit or their load limits,
so the transition repair placed 34 buffers (``sg13g2_buf_1`` to
``sg13g2_buf_4``), and hold repair with B's 60 ps of uncertainty placed 5
hold buffers (``sg13g2_buf_1``).

Every cell of A1 keeps its size and its site. The repairs only add
buffers, and a cell that a repair nudges aside is put back on its own
site before the new cells are legalized. The ECO report counts 39 cells
added, none resized and none moved. Sign-off's frozen check, whose start
is A1's final DEF, passed in B's whole sign-off of run 56.

In run 56 the equivalence checker found B's routed netlist equivalent to
A1's patched RTL (``make eco-b-equivalence``). It compared the block's
outputs from a reset of both ports, with registers not paired one to one,
``scan_en`` held low and the seven SRAMs compared at their pins. Fill
cells were dropped and cells that only load a net were left out. Clock and
reset glitches were not looked for. Sign-off's own equivalence checks, of
B's netlist against A1's synthesized one and against the patched RTL,
passed in B's whole sign-off of run 56.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``u_lsu.param_q[30]`` to ``u_fetch.speculative[44]``
     - +0.684
     - from the load/store unit into fetch's speculative next address
   * - setup, program-bank read
     - ``A_DOUT[13]`` of program bank 0 to ``u_fetch.d_bank0[13]``
     - +0.758
     - a program-bank read into its capture register
   * - hold, func, fast
     - ``u_packet.pk_prog_data[43]`` to ``A_DIN[43]`` of program bank 0
     - +0.050
     - the SRAM's data-input hold, with B's 60 ps of uncertainty
   * - hold, shift, fast
     - ``scan_in[6]`` to the scan input of
       ``u_regfile.g_entry[10].g_used.value[10]``
     - +0.089
     - a scan input straight into the first flip-flop of its chain

These figures come from B's whole sign-off of run 56, which passed every
check but the mutant bar over all modules (25 of 30, open with a
``tool:`` row as A1's). B keeps A1's clock tree, so its insertion delay
(1.518 ns) and register skew (0.293 ns) are A1's. Power at the workload is
34.72 mW.

Revision C
~~~~~~~~~~

Revision C runs ``clk_core`` at 7.692 ns (130 MHz) with A1's function. It
has A's outline, pins, supply pins and grid plan, so its LEF equals A's
but for the pins' antenna areas, and it takes A's place in the chip with
the chip's own timing views taken at 130 MHz (``build/c/backend/views``:
Liberty at each corner from ``constraints/func_c.sdc``, SDC of both
modes). Its cells, clock tree and masks are its own. The figures below
come from C's whole sign-off of run 56, which passed every check but the
mutant bar over all modules (25 of 30, open with a ``tool:`` row).

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``u_fetch.d_bank1[62]`` to ``u_decode.e_register[120]``
     - +0.079
     - the decode stage's operand load from the captured bundle
   * - setup, redirect
     - ``u_fetch.d_bank1[62]`` to ``A_ADDR[8]`` of program bank 1
     - +0.324
     - the next-PC select, which the banks' lead shortens
   * - setup, program-bank read
     - ``A_DOUT[42]`` of program bank 0 to ``u_fetch.d_bank0[42]``
     - +0.346
     - 6.82 ns of clock-to-output less the bank's lead
   * - hold, func, fast
     - ``u_packet.pk_prog_data[43]`` to the scan input of
       ``u_packet.pk_prog_data[37]``
     - +0.056
     - one scan flip-flop straight into the next, timed in func too
   * - hold, SRAM input, fast
     - ``u_stream_in.head_data[29]`` to the FIFO's ``A_DIN[29]``
     - +0.071
     - the SRAM's data-input hold, as in A
   * - hold, shift, fast
     - the same scan path as in func
     - +0.056
     - one scan flip-flop straight into the next

The insertion delay of ``clk_core`` is 2.054 ns at the slow corner against
A's 1.725 ns, and sign-off's skew of its register clock pins is 0.510 ns,
far over the specification's 0.15 ns. Power at the workload is 39.25 mW at
130 MHz (0.302 mW a MHz) against A's 34.72 mW at 118 MHz (0.294 mW a
MHz), and the static IR drop 0.080% (A 0.063%). The SRAM clock pins lead
the mean register arrival by 0.477 ns (program bank 0), 0.743 ns (bank 1)
and 0.706 ns (the FIFO's read port), and the 256-word macros sit near
their leaves (-0.180 to +0.096 ns), as ``sram_clock_leads.rpt`` gives
them. The port paths give setup of at least +0.831 ns (``coef_ready``)
and hold of at least +0.125 ns (``in_data[0]``).

Revision D
~~~~~~~~~~

Revision D is the block for the second chip, whose display PLL lies
elsewhere: A1's function at A's clocks, budgets, modes and power rules, in
an outline of 1,263.36 by 1,640.52 um with no keep-out. Its pins, LEF,
views, power-source file and masks are its own, so it does not drop into
A's place. Its views are in ``build/d/backend/views``, written from the
functional constraints at each corner as A's are. D's layout of run 57
passed every check of its whole sign-off under the release bars but the
mutant bar over all modules, which stands open with a ``tool:`` row as
A's does, so D is not signed off. Its ECO stage placed nine of the SRAMs'
tie cells beside their macros, one of which had left coefficient bank 1's
``A_BM[62]`` and ``A_BM[63]`` at 0.524 ns against 0.476 ns in run 56. The
figures below are those of run 57.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - As placed in run 56 (um)
     - Allowed span (um)
   * - ``in_*`` (33 inputs, ``in_ready``)
     - west, Metal3
     - y 1,364.8 to 1,400.1
     - y 1,200 to 1,410
   * - ``coef_*``
     - east, Metal3
     - y 1,090.1 to 1,155.6
     - y 1,090 to 1,160
   * - ``hdr_*``
     - east, Metal3
     - y 746.5 to 898.6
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
from ``make d-power-sources``); the static IR drop is 0.164% (run 57).

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``u_lsu.w_select0[0]`` to ``u_bitstream.lb_q[3]``
     - +0.546
     - from the load/store unit into the bitstream unit's look-ahead
   * - setup, program bank read
     - program bank 1's ``A_DOUT[15]`` to ``u_fetch.d_bank1[15]``
     - +0.607
     - 6.80 ns of clock-to-output less the bank's lead
   * - hold, func, fast
     - ``u_coef_asm.coef_data[55]`` to the scan input of
       ``u_coef_asm.cap_q[0][56]``
     - +0.066
     - one scan flip-flop straight into the next, timed in func too
   * - hold, SRAM input, fast
     - ``u_packet.pk_prog_data[44]`` to program bank 0's ``A_DIN[44]``
     - +0.070
     - the SRAM's data-input hold, as in A
   * - hold, shift, fast
     - the same scan path as in func
     - +0.066
     - one scan flip-flop straight into the next

The insertion delay of ``clk_core`` is 1.693 ns at the slow corner, and
sign-off's skew of its register clock pins 0.257 ns, over the
specification's 0.15 ns. The SRAM clock pins lead the mean register
arrival by 0.27 to 0.37 ns (``sram_clock_leads.rpt``). Port paths on D's
sign-off parasitics give setup of at least +1.773 ns (``hdr_ready``) and
hold of at least +0.068 ns (``coef_ready``). Power at the workload is
35.19 mW at 118 MHz.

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
in the specification ("Revision E"). E's layout of run 58 signs off
under the release bars: ``jambolan_vld-e`` ended SIGNOFF PASS in run 60,
from a clean checkout, with its mutant draw at 27 of 30 over all modules.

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
     - As placed in run 56 (um)
     - Allowed span (um)
   * - ``in_*`` (33 inputs, ``in_ready``)
     - west, Metal3
     - y 1,859.5 to 1,894.8
     - y 1,695 to 1,905
   * - ``coef_*``
     - east, Metal3
     - y 1,148.9 to 1,208.5
     - y 1,143 to 1,216
   * - ``hdr_*``
     - east, Metal3
     - y 731.4 to 861.6
     - y 530 to 880
   * - ``clk_stream``, ``clk_core``
     - south, Metal2
     - x 793.7, 849.4
     - x 792 to 850
   * - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal2
     - x 792.7 to 848.4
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
the static IR drop is 0.080% (run 56). Nothing is drawn on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, func, slow
     - ``u_lsu.w_select0[1]`` to ``u_fetch.speculative[43]``
     - +0.526
     - from the load/store unit into fetch's speculative next address
   * - setup, program bank read, slow
     - bank 1's ``A_DOUT[63]`` to ``u_fetch.d_bank1[63]``
     - +0.650
     - 7.69 ns of clock-to-output less the bank's lead
   * - setup, redirect into ``A_ADDR``, slow
     - ``u_fetch.d_pc[10]`` to bank 1's ``A_ADDR[7]``
     - +1.059
     - the redirect pays for the banks' lead
   * - hold, func, fast
     - ``u_coef_asm.eng_blk_q[0]`` to coefficient bank 0's ``A_ADDR[2]``
     - +0.091
     - the SRAM's address hold
   * - hold, shift, fast
     - ``u_coef_asm.cap_q[0][42]`` to the scan input of
       ``u_coef_asm.cap_q[0][43]``
     - +0.100
     - one scan flip-flop straight into the next

Each program bank's clock pin hangs on a branch of its own, tapped 0.917 ns
ahead of the mean arrival of its capture registers at the tree stage. The
insertion delay of ``clk_core`` is 1.809 ns at the slow corner and
sign-off's skew of its register clock pins 0.095 ns. Power at the workload
is 32.12 mW at 118 MHz, of which program bank 0 takes 10.34 mW, because
the workload's program lies in it. The SRAM clock leads, register skew and
port path reports of E's views follow E's sign-off.

Port paths
~~~~~~~~~~

``make views`` writes each revision's port paths against their budgets,
from the revision's own sign-off parasitics, into ``port_paths_slow.rpt``
(setup) and ``port_paths_fast.rpt`` (hold) of its view folder. In run 56
they are written for A, A1, A2, B1, C, C1, D and D1, and the table gives
A2's and C1's. In those two the output slacks lie 11 to 134 ps below
sign-off's on the same paths, because the layout tool picks another
reference register for the port delays, so they err on the safe side.
Outputs come from a flip-flop through one buffer, so their margin is
large. The worst inputs are the ``ready`` ports, which enable a whole
output word. B's and E's reports are written after their sign-offs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Worst path in A2
     - A2
     - C1
   * - ``in_*``, 5.0 ns
     - setup, slow
     - ``in_valid`` to ``u_stream_in.spare_data[22]``
     - +3.395
     - +3.206
   * -
     - setup, slow, output
     - ``in_ready``
     - +3.969
     - +3.964
   * -
     - hold, fast
     - ``in_data[0]`` to ``u_stream_in.head_data[0]``
     - +0.115
     - +0.122
   * - ``coef_*``, 3.4 ns
     - setup, slow
     - ``coef_ready`` to ``u_coef_asm.coef_data[4]``
     - +1.679
     - +0.833
   * -
     - setup, slow, output
     - ``coef_data[1]``
     - +3.209
     - +1.343
   * -
     - hold, fast, output
     - ``coef_data[61]``
     - +0.184
     - +0.200
   * - ``hdr_*``, 3.8 ns
     - setup, slow
     - ``hdr_ready`` to ``u_hdr_out.hdr_data[11]``
     - +2.040
     - +1.040
   * -
     - setup, slow, output
     - ``hdr_data[23]``
     - +3.052
     - +1.755
   * -
     - hold, fast
     - ``hdr_ready`` to the clock gate ``u_hdr_out.u_spare_gate``
     - +0.304
     - +0.265

C1 runs ``clk_core`` at 7.692 ns, so its ``coef_*`` and ``hdr_*`` paths
have 0.78 ns less of the period. Its worst paths may end at other
registers of the same interface than A2's.

Crossing bounds
~~~~~~~~~~~~~~~

Each bound is one core period from the launching register or port, without
clock latency, at the slow corner: 8.474 ns in A2 and 7.692 ns in C1. The
figures are run 56's. Every synchronizer sits beside its source, so each
path is little more than a clock-to-output.

.. list-table::
   :header-rows: 1

   * - Bound
     - Worst path in A2
     - A2
     - C1
   * - FIFO write pointer into ``clk_core``
     - ``u_stream_in.write_pointer_gray[1]`` to
       ``u_packet.u_write_pointer_sync.first_stage[1]``
     - +7.674
     - +6.910
   * - FIFO read pointer into ``clk_stream``
     - ``u_packet.read_pointer_gray[8]`` to
       ``u_stream_in.u_read_pointer_sync.first_stage[8]``
     - +7.561
     - +6.840
   * - reset assertion
     - ``rst_core_n`` to ``u_stream_reset.first_stage``
     - +6.244
     - +5.593

The reset bound is the least, because the stream reset synchronizer sits
with the other ``clk_stream`` registers, far from the reset ports.

The bounds are reported by ``make views`` in ``crossing_bounds.rpt`` of
each revision's view folder (Timing reports above), from which the figures
above are taken. Sign-off's path report shows the read-pointer and reset
bounds, and its slack table of every pin
(``timing/func/slow_1p08V_125C/sta.tsv`` in ``build/signoff/jambolan_vld``
and ``build/signoff/b``) the write-pointer bound. The report reads the
SRAM Liberty files from the kit's SRAM folder, while sign-off reads the
512x64 and 256x64 views from the platform's library folder. The two differ
only in how the capacitance limit of the read-data pins is written, and
neither crossing path runs through an SRAM.
