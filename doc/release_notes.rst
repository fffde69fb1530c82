Jambolan-VLD release notes
==========================

A release of Jambolan-VLD is one commit. ``make release`` builds it from a
clean checkout with an empty ``build/``, signs off each revision under the
release bars and writes the hand-off views, and the run's record gives the
figures. To rebuild an older release, clone its commit into a clean folder
of its own, away from any lock folder, and run ``make release`` there with
an empty ``build/``. The lock check compares the project with the limits of
the current release, whose files an older commit lacks, so it applies to
the current release only.

Sign-off compares its figures with ``runs/signoff.csv``, which an ordinary
``signoff run --record`` writes. ``build/`` holds every generated file and
is not part of the repository, and the layout runs and their records are
in ``runs/``.


Release 1.11
------------

Release 1.11 lays D1 out again within its cells, signs off C1's layout of
commit 32cb8e8, and signs off E, whose mutant draw now meets its bar. The
RTL, the constraints and every other layout are those of release 1.10.

Release 1.11 is commit e4cd48c. In run 60 a clean checkout of it with an
empty ``build/`` built every layout again equal to its digest in
``runs/`` and ran D1's whole sign-off under the release bars; C1's and E's
ran the same way on a clean checkout of commit 3e9a3b3, whose C1 and E
layouts equal e4cd48c's. The other revisions' verdicts are release 1.10's
(run 58). The setup, hold and power figures are the record runs'; the
register skew is the project's ``register_skew.rpt`` on sign-off's slow
parasitics, and the cells are those placed without the spares
(``flow/cell_classes.py``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off under the release bars (run 60)
     - Setup, hold func / shift (ns)
     - Power (mW)
     - Register skew (ns)
     - Cells, less spares
   * - C1
     - SIGNOFF PASS
     - +0.369, +0.093 / +0.090
     - 31.68
     - 0.104
     - 34,961
   * - D1
     - SIGNOFF PASS
     - +0.562, +0.079 / +0.093
     - 28.83
     - 0.189
     - 33,992
   * - E
     - SIGNOFF PASS
     - +0.464, +0.051 / +0.090
     - 31.68
     - 0.129
     - 34,692

.. image:: jambolan_vld_d1_layout.png
   :width: 240px
   :alt: routed layout of revision D1

D1's routed layout (``make readme-picture``, which draws C1's into
``doc/jambolan_vld_c1_layout.png`` as well).

What changed from 1.10, and why:

- C1's SRAM clock taps are driven by at least a ``sg13g2_buf_8``
  (``SRAM_TAP_MIN_DRIVE``), its setup repair behind the tree keeps 0.55 ns
  in hand, and its ECO stage evens no leaves and aims its last repair at
  0.33 ns (``C1_TREE``, ``C1_ECO_SETUP_MARGIN``, commit 32cb8e8). Both
  program banks' clock pins took their early tap on one net that the tree
  builder drove with a one-drive buffer, and the 88 leaves behind it
  arrived 0.15 ns after the mean.
- The route stage can exchange, in pairs between two drivers, the clock
  tree cells whose driver stands across a macro (``ROUTE_MACRO_SWAP``,
  commit 8ed9fff): both drivers carry the same clock with the same
  polarity, behind the same clock gates and at the same depth, and each
  keeps its fanout. Only D1 sets it.
- D1 keeps 0.7 ns of setup in hand behind the tree, against 0.8 ns, evens
  its leaves on the global route by branch cells up to six levels above a
  leaf, and exchanges its tree cells across a macro (``D1_PLACE``, commit
  e4cd48c). With 0.8 ns it placed 34,132 cells; with 0.7 ns alone its two
  latest leaves hung on drivers across coefficient bank 1 and the skew was
  0.284 ns.
- E's mutant draw passes: sign-off 1.6d proves mutants 8 and 17, which run
  59 had seen end at its CPU limit (verification, "Revision E"). The
  ``tool:`` row is gone from ``signoff/pending``, as are C1's skew and
  cell rows and D1's cell row.

``make readme-picture`` also draws C1's and D1's layouts; the other make
targets are those of release 1.10.


Release 1.10
------------

Release 1.10 removes the ``in_slice`` term from the parser's
``status_allowed``, which release 1.9's mend had added. ``in_slice`` is 1
only while ``window_clean`` is 1, and neither ``pk_start`` nor
``pk_release`` can meet a ``STATUS`` header with ``in_slice`` high, so no
input could show the term and its mutant survived every draw. The
expression is now ``(core_stopped | (window_clean & ~pk_start &
~pk_release)) & (hq_free >= 2)``; nothing else in the parser changes, and
the patches of A1, A2 and E apply to it unchanged. The change reaches every
netlist, so every revision is laid out again (run 58).

Release 1.10 is commit c3d8c45. Its ``make release`` from a clean
checkout with an empty ``build/`` (run 58) built every layout equal to
its digest in ``runs/`` and ran each revision's whole sign-off under the
release bars; the record runs in the working build give the other
figures. The figures are sign-off's (setup at the slow corner over every mode, hold at
the fast corner), the register skew is sign-off's spread of the register
clock pins of ``clk_core`` (the project's ``register_skew.rpt`` gives the
same spread), and the cells are those placed without the spares
(``flow/cell_classes.py``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off under the release bars (release run)
     - Setup, hold func / shift (ns)
     - Power (mW)
     - Register skew (ns)
     - Cells, less spares
   * - A
     - SIGNOFF PASS
     - +0.714, +0.080 / +0.098
     - 34.58
     - 0.199
     - 33,874
   * - A1
     - SIGNOFF PASS
     - +0.698, +0.062 / +0.093
     - 34.71
     - 0.208
     - 33,608
   * - A2
     - SIGNOFF PASS
     - +0.723, +0.053 / +0.053
     - 28.87
     - 0.167
     - 33,648
   * - B
     - SIGNOFF PASS
     - +0.697, +0.061 / +0.073
     - 34.72
     - 0.208
     - 33,654
   * - B1
     - SIGNOFF PASS
     - +0.723, +0.055 / +0.074
     - 28.87
     - 0.166
     - 33,719
   * - C
     - SIGNOFF PASS
     - +0.380, +0.080 / +0.087
     - 38.76
     - 0.123
     - 34,644
   * - C1
     - SIGNOFF PASS
     - +0.362, +0.073 / +0.083
     - 31.34
     - 0.225
     - 35,018
   * - D
     - SIGNOFF PASS
     - +0.523, +0.081 / +0.090
     - 36.07
     - 0.168
     - 33,934
   * - D1
     - SIGNOFF PASS
     - +0.594, +0.072 / +0.095
     - 28.87
     - 0.245
     - 34,128
   * - E
     - SIGNOFF FAIL on the mutant bar alone (``tool:`` row; signed off in release 1.11)
     - +0.464, +0.051 / +0.090
     - 31.68
     - 0.129
     - 34,692

What changed from 1.9, and why:

- The parser's ``status_allowed`` lost its ``in_slice`` term (commit
  743537a). Alone on the new sources, the mutant draw over all modules
  caught 27 of 30 on A's RTL (C's and D's are A's), 26 of 30 on A1's (B's)
  and 25 of 30 on E's, where the proofs of mutants 8 and 17 ended without
  a result inside sign-off's 20 s of CPU (run 59 saw that limit end them;
  release 1.11 signs E off).
- A's placement thins a second box of cells, round coefficient bank 0's
  south-west corner, besides the one at the east end of the west macro
  column (``CORNER_BOX``), since without it A's global route left three
  gcell edges over the adjusted capacity there and east of the
  nonzero-count memory. A1, A2, C, C1, D and D1 keep the computed box
  alone.
- A2 places at a density of 0.56 (``A2_DENSITY``), since at 0.58 one gcell
  edge was left over.
- D places at 0.55 (at 0.57 twelve edges were left over, against the eight
  that D admits), takes E's clock tree (``D_TREE``, the builder at
  0.05 ns), keeps 0.75 ns of setup in hand behind the tree and 0.5 ns in
  its ECO stage (``D_ECO_SETUP_MARGIN``), for its goal of 0.42 ns. With
  D's former tree the register skew was 0.380 ns at sign-off.
- D1 places at 0.57 and keeps 0.8 ns of setup in hand behind the tree
  (``D1_PLACE``), since at D's settings its global route or its ECO stage
  left more edges over than D admits.
- C1's tree is fixed before the repairs and its leaves are evened again on
  the global route and in the ECO stage, trying branch cells up to six
  levels above a leaf (``C1_TREE``, ``C1_ECO_LEAF_LEVELS``), since 88
  leaves behind one branch of the builder's tree arrive about 0.19 ns after
  the mean.
- E keeps 0.7 ns of setup in hand behind the tree, and its ECO stage's
  last repair aims at 0.38 ns on the routing stage's extraction
  (``E_SETUP_MARGIN``, ``E_ECO_SETUP_MARGIN``), for its goal of 0.42 ns
  and its register skew of 0.15 ns: with 0.7 ns alone its setup ended at
  +0.407 ns, and with 0.8 ns its skew at 0.176 ns.
- The mutant rows of A, A1, B, C and D leave ``signoff/pending``, whose
  draws now meet their bars; E's stays, for the proofs of mutants 8 and
  17. C's and E's register skews meet 0.15 ns.
- The documents say when a ``STATUS`` packet behind a slice's last packet
  is answered: while the core runs it waits until the program has left the
  slice, and with the core halted or in ``sync`` it is answered at once
  (specification, "Ordering of packets"; interface, "Requests that meet").

The make targets are those of release 1.9.


Release 1.9
-----------

Release 1.9 mends the packet parser, which four legal orders of packets
stopped for good, and adds the bench run that sends them. The mend changes
every netlist, and the metal-only change lists of A1, A2, B1, C1 and D1
name instances and nets of the old ones, so every revision is built again
from its own sources. A1, A2, B1, C1 and D1 keep the function and targets
that they had, and each has a mask set of its own.

The sign-off of runs 56 and 57 ran in the working build: a partial run
with ``--record`` for each revision, then its whole run under the release
bars. Run 57 signed off the new layouts of A2 and B1.
The figures are sign-off's (setup at the slow corner over every mode, hold
at the fast corner) and the project's register skew on sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (run 56, or 57 where named)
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
     - run 57, whole: PASS
     - +0.647, +0.055 / +0.082
     - 28.47
     - 0.167
   * - B
     - whole: FAIL on the mutant bar (tool row)
     - +0.684, +0.050 / +0.089
     - 34.72
     - 0.293
   * - B1
     - run 57, whole: PASS
     - +0.658, +0.053 / +0.078
     - 28.47
     - 0.168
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
     - run 57, whole: FAIL on the mutant bar (tool row)
     - +0.546, +0.066 / +0.066
     - 35.19
     - 0.257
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


What changed from 1.8, and why:

- In the parser, a ``STATUS`` packet waits only while the window holds the
  end of a slice that the running core has not reached. A configuration
  packet that reaches the parser while the started core holds in D for
  bits, with no slice in progress, ends that slice with no bits delivered,
  through the decoder's new ``d_bits_wait``, registered in the parser.
  ``halt`` ends the slice in progress as ``sync`` does, since the
  decoder's ``stop_enter`` and ``bs_flush`` are now ``sync`` or ``halt``,
  so the window drops its bits and the parser discards the rest of the
  slice. The reference model takes the rules for the configuration packet
  and for ``halt``, and the patches of A1, A2 and E carry the same changes
  as before on the mended sources (specification, "Ordering of packets"
  and "``sync`` and ``halt``", and microarchitecture, "Core and parser").
- The bench has seven order cases, written by
  ``tests/cases/tb_make_orders.py`` (verification, "Packet orders"), which
  ``test=program`` runs after its programs, since sign-off takes at most
  twelve bench runs, and ``test=orders`` runs alone. On
  the RTL of release 1.8 every case failed on A, A1, A2 and E, 28 of 28,
  and on the mended RTL all pass. The whole bench passes on the mended A
  at 148.3 cycles per macroblock. ``make check-orders`` runs the cases on
  A and on A1's, A2's and E's copies, and continuous integration runs it.
- A1 and A2 are laid out from their patched copies by revision A's stages,
  settings, floorplan and pins, and C1 and D1 from A2's copy by C's and
  D's stages and settings, each in a folder of its own (``build/a1``,
  ``build/a2``, ``build/c1``, ``build/d1``). B and B1 are revision B's
  ECO, hold and transition repair, on A1's and A2's routed layouts, read
  with A1's and A2's sign-off parasitics. ``flow/sources.mk`` holds the
  patched copies with their synthesis, reset and latency checks, and
  ``flow/revisions.mk`` and ``flow/eco_b.mk`` the layout runs.
  ``flow/eco_a1.mk``, ``flow/eco_a2.mk`` and ``flow/steppings.mk`` are no
  longer included by the Makefile (specification, "Spare cells").
- The sign-off configurations of A1, A2, C1 and D1 read their own
  netlists and layouts and have no ``[frozen]`` table, and B1's
  ``[frozen]`` table is B's, started from A2's routed DEF. The mask
  difference, change list and planning checks of A1, A2 and the steppings
  no longer run. ``make mask-diff-b`` and ``make mask-diff-b1`` report the
  layers on which B and B1 differ from their starts.
- The new layouts needed five changes before their sign-off (run 56). D's
  placement density is 0.57, since 0.58 left 12 congested gcell edges. E's
  program-bank read data are left to repair, since 13 of them, held whole,
  carried up to 87 fF against the macro's 64 fF. A1's tree stage sizes the
  drivers of its SRAM clock pins to drive 8 (``SRAM_TAP_MIN_DRIVE``), and
  A1 takes C's last ECO stage, for two clock and test-input transitions
  over their limits. D1's last repair keeps 0.5 ns of setup in hand
  (``ECO_SETUP_MARGIN``), for its 0.42 ns goal. The configurations keep
  sign-off's default patience: ``patience = 2`` left each mutant proof's
  20 s of CPU as it was.
- Run 57 changed three layouts. D's ECO stage replaces the tie cells that
  stand more than 50 um from their pins on one macro with ties beside the
  macro (``ECO_TIE_REACH``), since one 0.73 mm away gave coefficient bank
  1's ``A_BM[62:63]`` 0.524 ns against 0.476 ns. A2 takes E's clock tree and
  a setup repair that sizes first (``A2_TREE``), which placed 33,915 cells
  without spares against its 34,000 and brought its register skew from
  0.242 to 0.167 ns, and B1 is B's ECO on that layout.
- The documents give the parser's rules after the mend and nine points
  that were false or open, with the block's behaviour unchanged. Among
  them, a ``LOOP`` packet loads the loop stack and a reset empties it, so
  only the program memory and the task table must be loaded again after a
  reset, a fifth loop with a count of zero sets the illegal-bundle flag,
  ``getb`` above 32 reads 32 bits and sets the error flag, ``clk_core``
  must run faster than ``clk_stream``, and the parser spends one cycle at
  each packet header.

Make targets that are new or changed:

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make layouts``
     - the eight final layouts that need no sign-off first (A, A1, A2, C,
       C1, D, D1 and E), four at a time with ``make -j4 layouts``, at four
       threads each
   * - ``make a1-route``, ``make a1-gds``, ``make signoff-a1`` (and the
       same for ``a2``)
     - A1's layout run in ``build/a1`` by A's stages to routing
       (``a1-floorplan``, ``a1-place``, ``a1-cts``, ``a1-route``), its GDS,
       and its own checks and sign-off
   * - ``make c1-eco``, ``make c1-gds``, ``make signoff-c1`` (and the same
       for ``d1``)
     - C1's layout run in ``build/c1`` by C's stages and ECO stage on A2's
       copy, its GDS, and its own checks, sign-off and register skew check
   * - ``make eco-b1``, ``make gds-b1``, ``make signoff-b1``
     - B's ECO on A2's routed layout with A2's sign-off parasitics, its
       GDS, and its checks and sign-off, as ``eco-b``, ``gds-b`` and
       ``signoff-b`` are on A1's
   * - ``make check-base-NAME``
     - revision NAME's final database against ``runs/revision_NAME.sha256``
       (``make check-base`` for A)
   * - ``make check-orders``
     - the order cases against their generator, then ``test=orders`` on A
       and on A1's, A2's and E's copies
   * - ``make signoff``
     - A to GDS with its own checks and sign-off, then A1, A2, B, C, D,
       C1, D1, B1 and E, each with its own checks and sign-off; a revision
       that fails does not stop the later ones
   * - ``make release``
     - ``make -j4 -k layouts``, ``make check-base``, ``make signoff`` under
       the release bars, the digest check of every revision, and ``make
       views``


Release 1.8
-----------

Release 1.8 is commit 101a954. It adds revision E, A2's function with
11-bit bundle addresses and 2,048 program bundles in two
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, in an outline of 1,642.56 by
2,135.70 um with A's north-east keep-out in proportion and a mask set of
its own. From a clean checkout with an empty ``build/``, ``make release``
checked A's routed database against its digest, built the ten revisions,
ran the project's own checks and ``signoff run`` with the release bars on
each, checked C's, D's and E's final databases against their digests and
wrote the hand-off views of all ten (run 55, 139 minutes). Every revision
ended in SIGNOFF PASS, and the routed DEFs of A to D1 are byte-identical
to release 1.7's.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision E (runs 54 and 55)
     - Bound
   * - Setup, slow corner, every mode
     - +0.669 ns
     - at least 0.42 ns at 8.474 ns
   * - Hold, fast corner, ``func`` / ``shift``
     - +0.090 / +0.108 ns
     - positive with 40 ps
   * - SRAM inputs, fast corner with 60 ps
     - 538 inputs, none missing
     - every input
   * - Power at the workload
     - 31.96 mW (first placed estimate 22.2 mW)
     - at most 33.0 mW
   * - Cells as placed, spares left out
     - 34,401
     - at most 35,000
   * - ``clk_core`` register skew
     - 0.127 ns (0.111 after the tree, 0.104 on the global route, 0.134
       routed, 0.126 after the ECO stage)
     - at most 0.15 ns
   * - Static IR drop
     - 0.067%
     - 3% per rail
   * - Utilization
     - 53.0%
     - 51 to 55%
   * - Workload
     - 148.3 cycles per macroblock
     - at most 479.9
   * - Mutants, all modules / control logic; coverage
     - 27 of 30 / 17 of 20; 98.78% of lines, 97.41% of branches
     - 85% / 70%

What changed from 1.7, and why:

- Revision E is new: the RTL, model and bench changes are patches in
  ``eco/e/`` on A2's copy, with E's own cases, crossing case and bank
  enable check (specification and verification, "Revision E").
- The floorplan study (run 53) kept the plan's west column of program
  banks, because the banks side by side on the south edge leave no room
  for a spare group between them.
- E's clock tree is built for the skew target from the start: each
  program bank on a branch of its own near 0.87 ns, the tree's cells fixed
  after evening, and the leaves evened again on the global route.
- The stage scripts gained variables for E (several thinning boxes, held
  read-data nets, own bank branches, a fixed tree, evening on the global
  route, skew reports at each stage) whose defaults leave every released
  layout unchanged.
- The README is short, and the release history moved here. A1's and A2's
  register skews are listed in ``signoff/pending``.


Release 1.7
-----------

Release 1.7 is commit c3e94dc. From a clean checkout of that commit with
an empty ``build/``, ``make release`` checked revision A's routed database
against the digest recorded at its base sign-off, built the nine
revisions, ran the project's own checks, ran ``signoff run`` with the
release bars on each, checked C's and D's final databases against the
digests recorded at their sign-offs, and wrote their hand-off views with
their timing and port path reports (run 52, 120 minutes):

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-a2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-d: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-b1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS jambolan_vld-d1: 31 passed; not applicable: lock, levels, faults

The nine revisions are signed off. Every target below is met but the
register skew against 0.15 ns of A1 and A2 (0.223 ns, A's tree), of C and
C1 (0.154 and 0.155 ns) and of D and D1 (0.208 ns). At the release
``signoff/pending`` listed C, C1, D and D1, and the rows of A1 and A2 were
added after it. A, A1, A2, B, C and D are as released in 1.6. A's, C's and
D's databases equal their digests, ``record`` passed for all nine against
``runs/signoff.csv``, and the steppings' rows in that file come from their
first sign-offs (run 51). The commits between it and the start of
revision E change only documents and run records, and add the pictures of the steppings' changes with their script
and make target (``make stepping-pictures``), which the release does not
run.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - What it is
     - Signed off by
   * - A
     - the 118 MHz base with 42 spare groups in its base layers
     - ``signoff/jambolan_vld.toml`` (``jambolan_vld``)
   * - A1
     - A's cells and places, with Metal2 to Metal5 and Via1 to Via4
       changed, so that status bit 26 is the truncation flag
     - ``signoff/jambolan_vld_a1.toml`` (``jambolan_vld-a1``), whose
       ``[frozen]`` start is A's DEF, on A's limits
   * - A2
     - A1's cells and places, with Metal2 to Metal5 and Via1 to Via4
       changed again, so that each program bank is enabled only when it
       may be read or is written
     - ``signoff/jambolan_vld_a2.toml`` (``jambolan_vld-a2``), whose
       ``[frozen]`` start is A's DEF, on A's limits, with goals on power
       and setup slack
   * - B
     - an ECO on A1 for 60 ps of hold uncertainty and a 1.0 ns transition
       limit
     - ``signoff/jambolan_vld_b.toml`` (``jambolan_vld-b``) on B's own
       limits, whose ``[frozen]`` start is A1's DEF
   * - B1
     - B's cells and places, with A2's enable made on B's free spares in
       Metal2 to Metal5 and Via1 to Via4
     - ``signoff/jambolan_vld_b1.toml`` (``jambolan_vld-b1``) on B's
       limits, whose ``[frozen]`` start is B's DEF, with goals
   * - C
     - the 130 MHz grade, A1's function laid out afresh at 7.692 ns on A's
       pins, grid plan and outline, with an ECO stage of its own
     - ``signoff/jambolan_vld_c.toml`` (``jambolan_vld-c``) on C's own
       limits
   * - C1
     - C's cells and places, with A2's enable made on C's spares in metal
     - ``signoff/jambolan_vld_c1.toml`` (``jambolan_vld-c1``) on C's
       limits, whose ``[frozen]`` start is C's DEF, with goals
   * - D
     - A1's function at 118 MHz for the second chip, laid out afresh in
       1,263.36 by 1,640.52 um without the keep-out, with its own pins,
       grid cut, spares and ECO stage
     - ``signoff/jambolan_vld_d.toml`` (``jambolan_vld-d``) on D's own
       limits
   * - D1
     - D's cells and places, with A2's enable made on D's spares in metal
     - ``signoff/jambolan_vld_d1.toml`` (``jambolan_vld-d1``) on D's
       limits, whose ``[frozen]`` start is D's DEF, with goals

A, A1, A2, B, C and their steppings share the outline of 1,522.56 by
1,980.72 um with the keep-out in the north-east corner.

Results
~~~~~~~

The figures are sign-off's in the release run (run 52), which repeated
those of runs 35 to 37 (A, A1, B), 40 (C), 43 (D), 45 (A2) and 51 (B1, C1,
D1). The project's own checks give the rest. Each stepping stands beside
its base.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - A and A1
     - A2
     - B
     - B1
     - C
     - C1
     - D
     - D1
   * - ``clk_core`` setup, slow corner, 5% OCV, 0.25 ns uncertainty
     - positive at 8.474 ns (C, C1 at 7.692 ns) in every mode, and at
       least 0.42 ns for A2, B1, D and D1 and 0.294 ns for C1
     - +0.727
     - +0.729
     - +0.727
     - +0.727
     - +0.314
     - +0.301
     - +0.546
     - +0.546
   * - Hold, fast corner, func and shift
     - positive with 40 ps (A, A1, A2, C, C1, D, D1) or 60 ps (B, B1) of
       uncertainty
     - +0.087, +0.104
     - +0.087, +0.104
     - +0.070, +0.091
     - +0.070, +0.091
     - +0.067, +0.103
     - +0.066, +0.103
     - +0.079, +0.094
     - +0.079, +0.094
   * - SRAM inputs, fast corner, with 60 ps of hold uncertainty (own check)
     - met (A2 and the steppings)
     - met
     - 536 inputs, none missing
     - met
     - 536, none missing
     - met
     - 536, none missing
     - met
     - 536, none missing
   * - Program banks' ``A_MEN`` transition, slow and fast, worse bank
     - within 0.595 ns and 0.38 ns
     - one net
     - 0.208, 0.076
     - one net
     - 0.210, 0.076
     - one net
     - 0.166, 0.063
     - one net
     - 0.240, 0.112
   * - ``A_MEN`` setup (slow) and hold (fast), worse bank
     - positive
     -
     - +2.646, +0.716
     -
     - +2.663, +0.706
     -
     - +1.699, +0.393
     -
     - +1.120, +0.875
   * - Power at the workload activity
     - reported, and at most 30.0 mW (A2, B1), 33.7 mW (C1) or 30.4 mW
       (D1)
     - 34.49 mW
     - 27.57 mW
     - 34.49 mW
     - 27.58 mW
     - 38.76 mW
     - 31.17 mW
     - 34.93 mW
     - 28.06 mW
   * - Program banks 0 and 1
     - reported, before and after
     - 7.810, 7.815 mW
     - 2.493, 6.335 mW
     - 7.810, 7.815 mW
     - 2.493, 6.335 mW
     - 8.558, 8.561 mW
     - 2.731, 6.938 mW
     - 7.809, 7.814 mW
     - 2.493, 6.334 mW
   * - ``A_MEN`` high, banks 0 and 1, share of the workload's time
     - reported (A2 by its own check: 31.1% and 81.5% of running cycles)
     - 96.3%, 96.3%
     - 30.3%, 78.0%
     - 96.3%, 96.3%
     - 30.3%, 78.0%
     - 95.9%, 95.9%
     - 30.2%, 77.6%
     - 96.3%, 96.3%
     - 30.3%, 78.0%
   * - Cycles per macroblock at 82 bits per macroblock
     - under 480
     - 148.3
     - 148.3
     - 148.3
     - 148.3
     - 148.3
     - 148.3
     - 148.3
     - 148.3
   * - Cells as placed, less spares
     - at most 34,000 (C 35,000), and for A2 and the steppings none
       added, removed, resized or moved
     - 33,821
     - as A
     - 33,873
     - as B
     - 34,034
     - as C
     - 33,734
     - as D
   * - Spare cells
     - 1 to 3% of cell area, every point within 200 um of a group
     - 42 groups, 1.84%, 196 um
     - 36 used by A1 and A2, 195.9 um
     - as A1
     - 37 used by A1 and B1, 195.9 um
     - 42 groups, 1.82%, 195.9 um
     - 20 used, 195.9 um
     - 30 groups, 1.32%, 192.6 um
     - 19 used, 192.6 um
   * - Cell area
     - reported
     - 568,078 um2
     - 568,078 um2
     - 568,528 um2
     - 568,528 um2
     - 574,031 um2
     - 574,031 um2
     - 564,217 um2
     - 564,217 um2
   * - ``clk_core`` register skew (``register_skew.rpt``)
     - at most 0.15 ns (A1, A2, C, C1, D, D1)
     - 0.223 ns, missed for A1 (listed)
     - 0.223 ns, missed (listed)
     - 0.223 ns
     - 0.223 ns
     - 0.154 ns, missed (listed)
     - 0.155 ns, missed (listed)
     - 0.208 ns, missed (listed)
     - 0.208 ns, missed (listed)
   * - Equivalence
     - to the RTL (A), to the patched RTL (the others)
     - proved
     - proved
     - proved
     - proved to A2's
     - proved
     - proved to A2's
     - proved
     - proved to A2's
   * - Hold buffers
     - under 8% of cell area
     - 0.66%
     - 0.66%
     - 0.67%
     - 0.67%
     - 0.66%
     - 0.66%
     - 0.56%
     - 0.56%
   * - Static IR drop
     - 3% per rail
     - 0.070%
     - 0.070%
     - 0.071%
     - 0.071%
     - 0.076%
     - 0.076%
     - 0.064%
     - 0.064%
   * - DRC, LVS, antennas, router violations
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - LEF
     - each stepping's equal to its base's, antenna areas aside
     -
     - equal to A's
     -
     - equal to B's
     - equal to A's
     - equal to C's
     - own
     - equal to D's
   * - Masks
     - metal-only steppings change Metal1 to Metal5 and vias only
     - A1: Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal5, Via1 to Via4 against A1
     -
     - Metal2 to Metal5, Via1 to Via4 against B
     -
     - Metal2 to Metal5, Via1 to Via4 against C
     -
     - Metal2 to Metal5, Via1 to Via4 against D
   * - Scan
     - eight chains, full scan, spare flip-flops off the chains, every SRAM
       enable low while shifting
     - every chain shifts
     - as A1
     - as A1
     - every chain shifts
     - every chain shifts
     - every chain shifts
     - every chain shifts
     - every chain shifts
   * - Mutants caught, over all modules and in control logic
     - at least 85% and 70%
     - 27 of 30 (A, mutant 8 proved), 26 of 30 (A1); 18 of 20
     - 26 of 30 with 29 caught and 8 surviving; 17 of 20
     - 27 of 30 (mutant 8 proved); 18 of 20
     - 26 of 30 with 29 caught and 8 surviving; 17 of 20
     - 26 of 30; 18 of 20
     - 26 of 30 with 29 caught and 8 surviving; 17 of 20
     - 26 of 30; 18 of 20
     - 26 of 30 with 29 caught and 8 surviving; 17 of 20
   * - Coverage, lines and branches
     - 90%, 90%
     - 98.8%, 97.2% (A); 98.8%, 97.4% (A1)
     - 98.8%, 97.4%
     - 98.8%, 97.4%
     - 98.8%, 97.4%
     - 98.8%, 97.4%
     - 98.8%, 97.4%
     - 98.8%, 97.4%
     - 98.8%, 97.4%

Changes from release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

B, C and D read both program banks in every running cycle. A2 showed that
reading only the bank that may be read saves about 6.9 mW, so each takes
A2's enable as a metal-only stepping on its own spares: B1 on B, C1 on C
and D1 on D (specification, "Steppings B1, C1 and D1"). No base layers are
built and no RTL is written. Each stepping's function is A2's patched
copy, to which its routed netlist is proved equal.

A2's planning script now finds the base's registers, enable gate and
running term by function and connection, reading the enable's cone
through the Liberty's cell functions. It takes the base's own list of used
spares, and buffers a tapped net that would pass the fanout limit (D1's
``next_pc[9]``). On A1's layout it writes A2's list byte for byte. Its
self-test shows it stopping on a base whose enable is not blocked by
``scan_en`` and on spares that the base uses.

The nearest spares failed C1's and D1's enable paths by 2.45 and 1.39 ns,
because the terms' registers lie north of program bank 0 and the pins
south of it, and B1's ``f2_pc[9]`` transition by 8 ps against B's 1.0 ns.
Each stepping's ``eco/NAME/spare_choices.txt`` names the spares used
instead, with reasons (run 50).

A2's configuration and the steppings' carry goals on ``power_mw`` and
``setup_slack_ns`` at their bounds, so that sign-off judges them. ``make
release`` signs off nine revisions, and ``runs/signoff.csv`` gained the
steppings' rows (run 51). The design review's rows X1 to X5 cover the
plan's release 1.7 review.

.. image:: jambolan_vld_c1_change.png
   :width: 400px
   :alt: stepping C1's change: the rewired nets and the spares they use on C's macros

Stepping C1's change, drawn by ``make stepping-pictures``. The nets that
its change list joins are red, the spares it takes blue and both program
banks' ``A_MEN`` pins orange. The terms are made north of program bank 0
and the nonzero-count memory, beside E's flags and the fetch registers,
and reach the pins in the fetch channel round the macros' east end. The
same command draws B1's and D1's changes into
``doc/jambolan_vld_b1_change.png`` and ``doc/jambolan_vld_d1_change.png``.

Contents
~~~~~~~~

Release 1.7 holds the following:

- Revisions A, A1, A2, B, C and D and the steppings B1, C1 and D1, signed
  off under the release bars from one clean checkout, with their views.
- The specification, interface, microarchitecture, integration and review
  documents, the reference model and decode program (``model/``,
  ``fw/``). Revision A's RTL is that of release 1.1. A1's change is a
  patch in ``eco/a1`` and A2's one in ``eco/a2``, and the steppings'
  change lists are in ``eco/b1``, ``eco/c1`` and ``eco/d1``.
- The self-checking bench, with twelve runs. They cover every bypass
  source into every operand, the cycles between header words against the
  core model, the FIFO-full count at the ports, the block copy after
  ``bput``, and a program of three nested loops that branch out of the
  innermost. From release 1.6 a case fetches from program bank 1 into bank
  0 at a loop-back and at the wrap from bundle 1,023 to 0. Revision A1's
  bench adds exact checks of status bit 26 in every run that sends a
  status request, and nine directed replies (verification, "Truncation
  flag of revision A1"). ``make check-latency`` binds an assertion of the
  six-cycle FIFO-to-register latency to the units, and ``make
  a2-check-enable`` the program bank enable checker, with a directed case
  for each enable term and the duty by cause. ``make a2-check-crossings``
  shows the crossing case failing at the ports with each crossing alone
  on A2's copy with bank 0's ``next_pc`` term inverted.
- The flow from synthesis to GDS with the spare groups, A1's and A2's
  metal-only stages, B's ECO on A1, revision C's and D's flows with their
  ECO stages, the steppings' change lists and metal-only stages on B, C
  and D, and the hand-off views of the nine revisions with their timing
  and port path reports.
- The project's own checks: floorplan and scan targets, scan shift
  through every chain with the SRAMs held off, the four-state reset check,
  the latency check, hold-buffer area, TopMetal2, SRAM input hold at
  60 ps, the spare cells, the mask layers that A1, A2 and the steppings
  change, each ECO's power grid against its start, and the ``A_MEN``
  timing and transitions of A2 and the steppings at both corners.
- The hold difference between the layout tool and sign-off (run 34).

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make ci``
     - the test command: model self-tests, ``signoff run --only
       lock,design,bench,coverage,mutants`` on A and ``--only
       design,bench`` on A1's patched copy, the latency check, the flow
       through placement with both global-route checks, equivalence of the
       placed netlist with the RTL, ``signoff run --early`` on the placed
       DEF, the floorplan check, the scan shift, the reset check, the
       self-tests of the spare check and of the extraction comparison,
       revision C's flow through placement with its floorplan check,
       revision D's flow through placement with its floorplan check and
       the check's self-test, the bank enable check on A2's copy with
       its self-test, and the crossing check with its self-test and the
       case against its generator
   * - ``make place``, ``make route``, ``make gds``
     - revision A's flow to each stage, redone only where an input's
       content changed
   * - ``make a1-source``, ``make a1-synth``
     - revision A1's sources (``rtl/``, ``tb/``, ``model/`` with the patches
       of ``eco/a1``) in ``build/a1/src``, and their synthesis
   * - ``make a1-plan``
     - maps A1's change onto A's spares again and compares the list with
       ``eco/a1/change_list.txt``
   * - ``make eco-a1``, ``make gds-a1``
     - revision A1's metal-only stage on A's routed database, reading A's
       sign-off parasitics, and its GDS
   * - ``make a2-source``, ``make a2-synth``, ``make a2-plan``
     - revision A2's sources (A1's copy with the patch of ``eco/a2``) in
       ``build/a2/src`` and their synthesis, and A2's change mapped onto
       A1's spares again and compared with ``eco/a2/change_list.txt``
   * - ``make eco-a2``, ``make gds-a2``, ``make signoff-a2``
     - revision A2's metal-only stage on A1's routed database (reading
       A1's sign-off parasitics), its GDS, and its own checks and sign-off
   * - ``make a2-check-enable``, ``make a2-check-enable-selftest``
     - the program bank enable checker over the bench runs and the
       directed case on A2's copy, with each bank's duty at the workload,
       and the check's failure on six mutated copies
   * - ``make a2-check-crossings``, ``make a2-check-crossings-selftest``,
       ``make check-crossings-case``
     - the crossing case with the loop-back alone and with the wrap alone
       in the program run on A2's copy and on the copy with bank 0's
       ``next_pc`` term inverted, where each must fail at a port; the
       check's failure on a copy whose bank 0 reads always; and the
       committed case against its generator
   * - ``make eco-b``, ``make gds-b``
     - revision B's ECO on A1's routed database, reading A1's sign-off
       parasitics, and its GDS
   * - ``make c-synth``, ``c-place``, ``c-route``, ``c-eco``, ``c-gds``
     - revision C's flow in ``build/c``: A1's patched copy synthesized at
       7.692 ns, A's stage scripts with C's settings and A's pins, the ECO
       stage on the routed database, and the GDS
   * - ``make c-groups-place``, ``c-groups-route``, ``c-groups-signoff``
     - the worst path of each group (every macro read with its lead, the
       redirect, the loops, ports and crossings) at placement with the
       planned leads, after routing, and on C's sign-off parasitics
   * - ``make signoff-c``, ``c-check-skew``, ``check-base-c``
     - C's own checks and sign-off, its register skew against 0.15 ns,
       and its final database against ``runs/revision_c.sha256``
   * - ``make d-synth``, ``d-place``, ``d-route``, ``d-eco``, ``d-gds``
     - revision D's flow in ``build/d``: A1's patched copy synthesized at
       8.474 ns, A's stage scripts with D's outline, macro plan, pins, grid
       cut and settings, C's ECO stage on the routed database, and the GDS
   * - ``make d-place-route``, ``d-groups-place``, ``d-check-floorplan``,
       ``d-check-floorplan-selftest``
     - D's global route of the placed netlist, the worst path of each
       group at placement, its floorplan check, and the check's failure on
       D's floorplan read with A's settings and under a higher window limit
   * - ``make signoff-d``, ``d-check-skew``, ``check-base-d``
     - D's own checks and sign-off, its register skew against 0.15 ns,
       and its final database against ``runs/revision_d.sha256``
   * - ``make b1-plan``, ``make eco-b1``, ``make signoff-b1`` (and the same
       for ``c1`` and ``d1``)
     - the stepping's change list mapped again on its base's routed
       database and compared with ``eco/b1/change_list.txt``, its
       metal-only stage on the base (reading the base's sign-off
       parasitics), and its own checks (cell report, equivalence to A2's
       patched RTL, grid, scan shift, spares, masks against the base, hold
       buffers, TopMetal2, SRAM input hold, clock-pin slew) and sign-off;
       C1 and D1 also check their register skew against 0.15 ns
   * - ``make steppings-plan-selftest``
     - the planning script's failure on a copy of B's database whose
       enable gate takes ``scan_en`` on another input, on B's database with
       A1's spares left out of the used list, and on a chosen spare that A1
       uses
   * - ``make signoff``
     - the whole block from a clean checkout: revision A to GDS, its own
       checks and ``signoff run signoff/jambolan_vld.toml``, then A1's
       stage, its checks and sign-off, then A2's, then B's ECO, its checks
       and sign-off, then C's flow, its checks and ``signoff run
       signoff/jambolan_vld_c.toml``, then D's flow, its checks and
       ``signoff run signoff/jambolan_vld_d.toml``, then the steppings B1,
       C1 and D1
   * - ``make views``
     - after ``make signoff``, the hand-off views of the nine revisions
       (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for both
       modes) in ``build/backend/views``, ``build/a1/views``,
       ``build/a2/views``, ``build/eco_b/views``, ``build/c/backend/views``,
       ``build/d/backend/views``, ``build/b1/views``, ``build/c1/views`` and
       ``build/d1/views``, with the reports of crossing bounds, SRAM clock
       leads, register skew and port paths, and the ``bank_enable_pins.rpt``
       of A2 and the steppings
   * - ``make release``
     - ``make check-base`` (A's routed database against
       ``runs/revision_a.sha256``), ``make signoff`` with the release bars
       on the nine revisions, ``make check-base-c`` and ``make
       check-base-d``, then ``make views``
   * - ``make check-spares``
     - the spare cell check on revision A's routed DEF;
       ``check-spares-a1`` and ``check-spares-a2`` run it on A1's and A2's
       with the spares that they used exempt
   * - ``make mask-diff-a1``, ``make mask-diff-a2``, ``make mask-diff-b``
     - the mask layers on which A1 and A2 differ from A (only Metal1 to
       Metal5 and their vias may), A2 from A1, and B from A1
   * - ``make hold-gap``
     - after a sign-off, the layout tool's hold against sign-off's on
       sign-off's worst ends, by cause
   * - ``make rc-fit``
     - after ``make signoff``, fits the layout stages' wire values to
       sign-off's extraction of the routed layout and writes
       ``flow/rc.tcl``
   * - ``make readme-picture``, ``make stepping-pictures``
     - the routed layouts of A, C and D, and the changes of B1, C1 and D1
       on their bases, drawn into ``doc/``

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

Continuous integration (``.ci/run``, which calls ``make ci``) took 10
minutes (612 s, 24 steps) on a clean checkout of commit c3e94dc, beside
the release run. It places revisions C and D and checks their floorplans,
with the floorplan check's self-test on D, and runs the bench, the bank
enable check and the crossing check on A2's copy with their self-tests.
Their routing, ECO stages and sign-offs stay out of it and run in ``make
signoff``. The change-list checks (``make a2-plan``, ``make b1-plan`` and
so on) and the planning script's self-test need the bases' routed
databases and sign-off parasitics, so they run at the head of each
stepping's sign-off and not in CI.


Release 1.6
-----------

Release 1.6 is commit b458698 (run 49). It added the bank crossing case
to the bench's program run (verification, "Bank crossings"), and signed
off A, A1, A2, B, C and D under the release bars with that case in the
bench, in 87 minutes. The figures of A, A1, A2, B, C and D equal those of
release 1.7 but for the mutant draws, which run 49 gives.


Release 1.5
-----------

Release 1.5 is commit fb8edc3 (run 47). It brought revision A2 and signed
off A, A1, A2, B, C and D under the release bars, in 91 minutes. A first
release run of 1.5 stopped at A2's mutant bar when mutant 8's proof did
not finish (run 46). The figures of A, A1, A2, B, C and D equal those of
release 1.7 but for the mutant draws, which run 47 gives.


Release 1.4
-----------

Release 1.4 is commit 5669f63 (run 44). It brought revision D and signed
off A, A1, B, C and D under the release bars, in 65 minutes. Its figures
are in run 44.


Release 1.3
-----------

Release 1.3 is commit a29b351 (run 41). It brought revision C and signed
off A, A1, B and C under the release bars, in 50 minutes. Its figures are
in run 41.


Release 1.2
-----------

Release 1.2 is commit 9929c03 (run 38). It brought the base with spare
groups and revision A1, with B made on A1, and signed off A, A1 and B
under the release bars, in 37 minutes. Its figures are in run 38.


Release 1.1
-----------

Release 1.1 is commit 8f05457 (run 32). It signed off A and B under the
release bars, in 24 minutes, and its RTL is that of revision A in every
later release. Its figures are in run 32.


Release 1.0
-----------

Release 1.0 is commit 95e24bb (run 25). It signed off A and B under the
release bars, in 23 minutes 40 seconds. Its figures are in run 25.


Known weaknesses
----------------

Figures are from run 58 unless a run is named.

- Sign-off gives each mutant proof 21 s of CPU, and the proofs of
  mutants 8 and 17 (registers never reset) take most of it: in run 60
  they ended after 14.4 s to 19.0 s, and in D1's draw mutant 8's was
  stopped at the limit, so that draw caught 26 of 30, the least its bar
  admits. With both undecided, the draws of A2's RTL (B1's, C1's and D1's)
  and E's would catch 25 of 30 against 26, as E's did in run 59. A1's draw (also B's)
  meets its bar at 26 of 30 with mutant 8's proof undecided, so it fails
  if one more mutant survives. Mutants 3, 12 and 14 are argued equivalent
  in the verification document, without a proof, and 109 and 111 change
  ``coef_block`` only while ``coef_valid`` is low.
- The ``clk_core`` register skews of A1 (0.208 ns), A2 (0.167), D (0.168)
  and D1 (0.189, run 60) miss 0.15 ns (``signoff/pending``). A1 uses A's
  tree settings, which even no leaves at the tree stage. In D1 the leaves
  spread from the gated tag branches east of coefficient bank 0 to leaf 44
  at the west end of the channel between the coefficient banks; evening
  them in the ECO stage as well gave 0.172 ns but cost the setup goal, and
  by the leaves' own drivers 0.178 ns (run 60, not taken).
- Only D1 exchanges the clock tree cells that stand across a macro from
  their driver (``ROUTE_MACRO_SWAP``). E's layout has such a wire too
  (``clknet_7_5__f_clk_core`` round program bank 0), which was left as it
  is, since E meets its targets.
- The route stage's repair on the global-route wires buffers about 250
  nets in D1 that break no limit, most of them with eight loads (run 60);
  why was not found, and those buffers count in D1's cells.
- Only D's ECO moves the SRAMs' tie cells to their pins. The other
  layouts keep the ties where global placement put them, on nets that
  repair leaves whole; their pins pass the electrical check.
- D's and D1's ECO stages buffer ``scan_en`` halfway along its port net,
  since the top buffer of its tree stands 1.5 mm from the port. The other
  layouts leave the port's net as placed and pass the transition limit.
- The order cases cannot tell whether a slice not begun was ended early
  or late, send no configuration packet while the core runs without
  waiting for bits, and stop at a watchdog margin that was chosen, not
  derived (verification, "Known weaknesses").
- The reference model drops ``LOOP`` entries past 3 and ``TASK`` entries
  past 31, where the block wraps them, and its ``getb`` with an immediate
  above 32 takes up to 63 bits without the error flag. No case covers
  these.
- Revision A sets no flag when a configuration packet cuts a slice that
  the program has already left with ``sync`` or ``halt``, against the
  specification's "Ordering of packets". A1 and the later revisions set
  both.
- A1's bench cannot make a flag's event meet a status reply in one cycle
  at the ports, and its random runs check bit 26 clear only.
- The latency check runs outside the sign-off bench, because the sign-off
  counts a bind into a unit as reaching inside the design, and it cannot
  bind on the netlists.
- A status reply inside a slice is checked only within a range of words.
  The header queue's ordering rules are not visible at the ports.
- The IR figure uses an assumed chip TopMetal2 strap pitch (integration
  notes), and the chip's own share is not included.
