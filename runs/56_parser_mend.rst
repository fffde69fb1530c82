Run 56: the parser mend, every revision laid out again and signed off
=====================================================================

Four legal orders of packets stopped the block for good: a ``STATUS``
packet after ``START`` and before a slice's first word, a configuration
packet while the started core waited for the bits of a slice not yet
begun, the next slice after a slice that the program ended with ``halt``,
and ``halt`` inside a slice longer than the window. The parser took a
started core as able to reach ``sync`` by itself whenever no ``BITS``
packet with words had come since ``START`` or since the last slice ended,
and only ``sync`` let it drop the rest of a slice or take the next one.
Commit 798f3de mends A's RTL and the A1, A2 and E patches: a ``STATUS``
packet waits only while the window holds the end of a slice that the
running core has not reached, a configuration packet that reaches the
parser while the core holds in D for bits ends that slice with no bits
delivered, and ``halt`` ends the slice in progress as ``sync`` does.

The bench's seven order cases (commit 3e6512a) fail on the RTL of
e630ea1 on A, A1, A2 and E, 28 runs of 28, and pass on the mended RTL:

.. code-block:: text

   tb_order_status:        no header port word for 200 cycles, 1 header and 2 status words outstanding (0 of 3)
   tb_order_config:        no header port word for 200 cycles, 2 header and 1 status words outstanding (0 of 3)
   tb_order_halt_next:     no header port word for 200 cycles, 1 header and 1 status words outstanding (1 of 3)
   tb_order_halt_inside:   in_ready low for 200 cycles with 188 words left to send, 1 header and 1 status words outstanding (1 of 3)
   orders: every case passed on A, A1, A2 and E

The mend re-synthesizes every netlist, and the metal-only change lists of
A1, A2, B1, C1 and D1 name instances and nets of the old ones, so every
revision was laid out again from its own sources (commit 0521f3f): A1 and
A2 by A's stages, C1 and D1 by C's and D's, B and B1 by B's ECO on A1's
and A2's layouts. All ran in the working build on this machine at the
pinned four threads a flow. A's flow from synthesis to GDS took 4 min 40 s.

What the layouts and their first sign-off runs found, and what was done:

.. list-table::
   :header-rows: 1

   * - Revision
     - Seen
     - Done
   * - D (and D1)
     - at density 0.58 the global route after the tree left 12 gcell edges
       one track over, nine among the register file's read muxes, against
       the stage's limit of 8
     - density 0.57 (3 edges, +0.424 ns on the global route, leaves
       0.118 ns apart at the tree); 0.56 gave the same 3 edges, +0.231 ns
       and 0.366 ns
   * - every revision
     - the first record run: ``bench/runs: 13 runs (at most 12)``
     - the order cases run at the end of ``test=program`` and alone as
       ``test=orders`` for ``make check-orders`` (commit b0364ed)
   * - E
     - ``electrical``: 13 program-bank ``A_DOUT`` nets at up to 87 fF
       against the macro's 64 fF; the nets were held whole and the placer
       had put their capture gates up to 600 um from the pins
     - the nets left to repair, E laid out again from placement (commit
       eaaf951)
   * - A1
     - ``electrical``: the parameter memory's ``A_CLK`` at 0.632 ns against
       0.595 ns, on a tap net 490 um away driven by a ``sg13g2_buf_1``
     - the tree stage sizes the drivers of A1's SRAM clock pins to drive 8
       (``SRAM_TAP_MIN_DRIVE``, commit 2788c41)
   * - A1
     - then ``electrical`` again: the stream reset synchronizer's two
       ``SCE`` pins at 1.546 ns against 1.5 ns
     - C's last ECO stage on A1's routed layout (commit 7d29bac); B's ECO
       now starts from A1's final layout
   * - D1
     - ``goals``: setup +0.403 ns against 0.42 ns, from the core reset
       synchronizer into the coefficient assembler's level buffer
     - D1's last repair keeps 0.5 ns in hand (``ECO_SETUP_MARGIN``): 3
       cells added, 54 resized, +0.338 to +0.448 ns on the layout tool's
       extraction, +0.521 ns at sign-off (commit dd3b56f)
   * - A and E
     - whole runs: the mutant bar over all modules at 25 of 30, mutant 8's
       proof (``u_lsu.m_select1`` never reset) undecided beside the run's
       other checks and the new survivor 30 (``in_slice`` stuck at 0 in
       ``status_allowed``), which no input can show because a slice in
       progress always has a clean window
     - ``patience = 2`` in every configuration (commit babd094), and the
       whole runs one at a time with no partial run beside them
   * - D
     - ``electrical``: coefficient bank 1's ``A_BM[62]`` and ``A_BM[63]``
       at 0.524 ns against 0.476 ns (typical) and 0.464 against 0.38 ns
       (fast), on a tie net that repair leaves alone
     - not mended in this run

The tree stage's own script changed for A1 and the ECO script for D1, and
both take their new settings from variables that are empty elsewhere. A's
tree stage, run again with the new script, and every other revision's
tree and ECO stages, gave the same final databases (their digests held).

Sign-off of the new layouts (slow-corner setup over every mode, fast-corner
hold, power at the workload, register skew on sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (run 56)
     - Setup, hold func / shift (ns)
     - Power (mW)
     - Register skew (ns)
   * - A
     - whole: FAIL on the mutant bar (tool row)
     - +0.721, +0.066 / +0.066
     - 34.72
     - 0.288
   * - A1
     - whole: FAIL on the mutant bar (tool row)
     - +0.736, +0.061 / +0.106
     - 34.72
     - 0.293
   * - A2
     - whole: PASS
     - +0.547, +0.047 / +0.091
     - 27.82
     - 0.242
   * - B
     - whole: FAIL on the mutant bar (tool row)
     - +0.684, +0.050 / +0.089
     - 34.72
     - 0.293
   * - B1
     - whole: PASS
     - +0.547, +0.074 / +0.071
     - 27.83
     - 0.243
   * - C
     - whole: FAIL on the mutant bar (tool row)
     - +0.079, +0.056 / +0.056
     - 39.25
     - 0.510
   * - C1
     - whole: PASS
     - +0.303, +0.086 / +0.086
     - 31.49
     - 0.192
   * - D
     - record: FAIL on electrical
     - +0.519, +0.073 / +0.073
     - 35.19
     - 0.247
   * - D1
     - whole: PASS
     - +0.521, +0.078 / +0.096
     - 28.29
     - 0.180
   * - E
     - whole: FAIL on the mutant bar (tool row)
     - +0.526, +0.091 / +0.100
     - 32.12
     - 0.095

The sign-off ran one revision at a time in the working build: a partial
run with ``--record`` of every check but the mutant draw, coverage, gate
simulation, equivalence, DRC and LVS (``--only``, its own figures written
to ``runs/signoff.csv``), then the whole run under the release bars
(``make signoff-NAME SIGNOFF_FLAGS=--release``, and ``signoff run
signoff/jambolan_vld.toml --release`` for A). A whole run took 18 to 24
minutes, most of it in the mutant draw and DRC. The partial runs at first
ran beside the whole ones. From A's second whole run on, no ``--record``
run was started beside a whole one, but continuous integration ran beside
D1's and B1's, and a partial run that extracted E's parasitics again for
its register skew report beside B1's.

.. code-block:: text

   SIGNOFF PASS jambolan_vld-a2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-c1: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-d1: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jambolan_vld-b1: 32 passed; not applicable: levels, faults
   SIGNOFF FAIL jambolan_vld-a1 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   SIGNOFF FAIL jambolan_vld-c (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   SIGNOFF FAIL jambolan_vld-e (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   SIGNOFF FAIL jambolan_vld-b (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
   FAIL  mutants      1 of 2 items passed, 990 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         note: survivor 8 (all): rtl/jvld_lsu.sv:106: u_lsu.m_select1 is never reset
         note: survivor 30 (all): rtl/jvld_packet.sv:179: u_packet.in_slice stuck at 0 in 'in_slice | core_stopped', in the logic of u_packet.status_allowed
   SIGNOFF FAIL jambolan_vld (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The draws of A, A1, B, C and E over all modules hold five survivors. Mutants 3, 12 and
14 were survivors in release 1.8 as well. Mutant 30 is new: the mend's
``status_allowed`` keeps the term ``in_slice``, which a slice in progress
makes redundant, because ``in_slice`` is set only while the window is
clean and both are cleared together, so no input can show the mutant.
Mutant 8's proof did not end inside the 20 s of CPU that each proof gets
(``prlimit --cpu=20``). The same mutant was proved equivalent on A2's,
C1's and D1's netlists, whose bars passed at 26 of 30. A configuration's
``patience = 2`` (commit babd094) left that limit at 20 s, so it was taken
out again (commit 9a0f8ef), and these bars stand in ``signoff/pending``
with ``tool:`` rows. E's second whole run was stopped
after three minutes, since its draw is the first run's, and A1's, B's
and C's whole runs failed on the same five survivors. No own check
stands in for the proof. D was not given a whole run, because its partial
run had failed the electrical check.

Continuous integration ran on a clean clone of commit 9a0f8ef beside the
sign-off runs and passed, 37 steps in 26 minutes; its partial sign-off of
A ended ``open: mutants``.
