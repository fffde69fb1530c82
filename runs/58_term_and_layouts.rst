Run 58: the parser's redundant term removed, and every revision laid out again
==============================================================================

Release 1.9's parser mend kept ``in_slice`` as a term of the parser's
``status_allowed``. ``in_slice`` is 1 only while ``window_clean`` is 1, and
neither ``pk_start`` nor ``pk_release`` can meet a ``STATUS`` header with
``in_slice`` high, so no input could show the term and its mutant survived
every draw of run 56, taking the draws over all modules of A, A1, B, C, D
and E to 25 of 30 against 26. This run removes the term (commit 743537a),
lays every revision out again from its own sources, and signs off in the
working build. All ran on this machine at the pinned four threads a flow.

The mutant draws
----------------

Each draw was first run alone (``--only mutants``, a folder of its own) on
the new sources:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Survivors
     - Control logic
   * - A (also C's and D's RTL)
     - 27 of 30 (90%)
     - 3, 12, 14; 8 and 17 proved equivalent
     - 18 of 20
   * - A1 (also B's)
     - 26 of 30 (86.7%)
     - 3, 8 (proof undecided), 12, 14; 17 proved equivalent
     - 18 of 20
   * - E
     - 25 of 30 (83.3%)
     - 3, 8, 12, 14, 17; the proofs of 8 and 17 ended without a result
       inside ``prlimit --cpu=20`` (empty proof logs)
     - 17 of 20

A2's draw (also B1's, C1's and D1's) is drawn anew on every whole run of
those revisions; its results are under "Sign-off" below.

Layouts
-------

``make -j3 -k layouts`` on the new sources routed A1, C, C1 and E, and
stopped A, A2 and D at the global route, whose congestion report named
three, one and twelve gcell edges over the adjusted capacity, against
none for A and A2 and eight for D. The router's own congestion passes,
run again from the three tree-stage databases at 50, 100 and 200
iterations, left the same edges. Every trial below ran in a folder of its
own (``build/NAME_tN``) from the same synthesis.

A: a box of thinner cells at coefficient bank 0's corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of A's edges lay at the south-west corner of coefficient bank 0
(738.08, 922.5) um, where the bank's pins and the nets that pass the
corner turn onto Metal2, and the third east of the nonzero-count memory,
inside the computed corner box.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over after the global route
   * - density 0.58, computed box (A's settings)
     - 3: (734.4, 914.4) capacity 10 usage 12, (727.2, 907.2) 16/17, (806.4, 590.4) 16/17
   * - density 0.56
     - 15, from x 727 to 850 um
   * - 0.58, a box 688 to 788 by 852.5 to 922.5 um below the corner
     - 1, Metal2 at (784.8, 590.4), 21/22
   * - the same at a box density of 10%
     - 1, Metal2 at (727.2, 921.6), 21/22, west of the corner
   * - 0.58, the box taken up to 972.5 um, 10%
     - 1
   * - 0.58, the box taken up to 972.5 um, 20% (taken)
     - 0

A names both boxes in ``CORNER_BOX`` (commit e338280); A1, A2, C, C1, D
and D1 keep the computed box alone. A routed with +0.703 ns of setup on
the layout tool's extraction and 33,874 cells without spares.

A2: density 0.56
~~~~~~~~~~~~~~~~

A2's one edge (727.2, 640.8), 25/26, west of coefficient bank 0's column,
was gone at a density of 0.56, and the layout routed with 33,648 cells
without spares and a register skew of 0.167 ns at sign-off. A2 places at
0.56 (``A2_DENSITY``); its own run wrote the trial's routed DEF byte for
byte.

D: density 0.55, E's tree and 0.75 ns in hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 0.57, seven of D's twelve edges stood in one gcell column (x 612 um) of
the channel between the coefficient banks. At 0.55 five were left, four
at and below bank 0's south-west corner, which D's eight admit. Trials
from that placement, register skew on sign-off's parasitics (``--only
parasitics``, a folder of its own) and cells without spares:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup (layout tool, after the ECO stage)
     - Register skew
     - Cells
   * - D's tree (builder 0.15 ns), 0.7 ns in hand
     - not read
     - 0.380 ns
     - 33,848
   * - E's tree (builder 0.05 ns, fixed, leaves evened on the global route), 0.7 ns
     - +0.385 (sign-off +0.389, program bank 0's read into ``u_fetch.d_bank0[29]``)
     - 0.171 ns
     - 33,848
   * - the same, ECO stage with 0.5 ns in hand
     - the ECO's global route left 15 edges; with 0.45 ns, 625
     - not routed
     - not routed
   * - E's tree, bank clocks leading their capture registers by 0.7 to 0.9 ns
     - the global route after repair left 11 edges
     - not routed
     - not routed
   * - a box of thinner cells over the channel between the coefficient banks
     - no row within reach could take a spare group there; not placed
     - not placed
     - not placed
   * - E's tree, 0.8 ns
     - +0.429
     - 0.196 ns
     - 34,088
   * - E's tree, bank clocks leading by 0.45 to 0.65 ns
     - the global route after repair left 9 edges
     - not routed
     - not routed
   * - E's tree, 0.75 ns, ECO stage with 0.5 ns in hand (taken)
     - +0.471
     - 0.168 ns
     - 33,933

The taken trial's ECO stage ran while ``D_ECO_SETUP_MARGIN`` was in
``flow/rev_d.mk``; without it the same routed layout ended at +0.116 ns
after the ECO stage, so D keeps it. D's own run wrote the trial's final
DEF byte for byte.

Its ECO stage's record run then failed the electrical check: ``scan_en``
enters at (842.64, 0.36) um on the south edge, the top buffer of its tree
for the north half stood at (898, 1527) um, and that buffer's input saw
1.82 ns against 1.5 ns at the slow corner. ``repair_design`` leaves a net
that a port drives, and the flow's port buffering skips ports under case
analysis. The ECO stage now takes ``ECO_PORT_BUFFERS``: each port named
gets a buffer halfway between its pin and the farthest load of its net,
which then drives the net. A buffer 10 um inside the pin left 10 gcell
edges congested in the ECO's incremental route, halfway 9, all beside the
macros with usage at or under the capacity. D's ECO admits ten
(``D_ECO_MAX_CONGESTED_EDGES``), and the detailed router's violations stay
the check. The ECO then left no transition or load violation, +0.474 ns of
setup on the layout tool's extraction and 33,934 cells without spares.

C1: a fixed tree evened six levels up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C1 routed with C's settings, but its leaves spread 0.295 ns at sign-off
and it placed 35,130 cells without spares, over its 35,000. At the tree
stage 88 leaves (``clknet_leaf_194`` to ``clknet_leaf_219``, spread over
the whole core) arrived about 0.19 ns after the mean, all behind one branch
of the builder's tree, and the evening left them, since no earlier net of
their own branches brought them within the window. Trials, each from C1's
synthesis in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves after the ECO stage (layout tool)
     - Register skew at sign-off
     - Setup after the ECO stage (layout tool)
     - Cells
   * - C's settings
     - 0.294 ns
     - 0.295 ns
     - +0.210
     - 35,130
   * - the tree fixed, leaves evened on the global route, three levels
     - 0.285 ns
     - not read
     - not read
     - not read
   * - the same, six levels on the global route and in the ECO stage (taken)
     - 0.232 ns
     - 0.225 ns
     - +0.294
     - 35,018
   * - the same, setup repair sizing first and giving slack back
     - 0.224 ns
     - not read
     - +0.140, under the 0.294 ns goal
     - 34,729
   * - the same, sizing first only
     - not read
     - not read
     - +0.026
     - not read
   * - sizing first, giving slack back, 0.9 ns in hand
     - 0.209 ns
     - not read
     - +0.173
     - 35,174

No trial met both the cells and the skew; the taken one keeps the setup
goal and misses 35,000 by 18 cells and 0.15 ns by about 0.07 ns.

D1: density 0.57 and 0.8 ns in hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D1 takes D's settings but its placement density and setup margin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - D's settings at the time (0.55, E's tree)
     - the global route left 42 edges
   * - 0.57, D's former tree, 0.7 ns
     - the ECO stage added 166 cells and its route left 26 edges
   * - 0.57, E's tree, 0.7 ns
     - 33,983 cells, register skew 0.235 ns at sign-off, but setup
       +0.312 ns after the ECO stage (window loop from
       ``u_decode.e_bs_op[3]`` into ``u_bitstream.win_q[54]``), under D1's
       0.42 ns goal
   * - 0.57, E's tree, bank clocks leading by 0.7 to 0.9 ns
     - the global route after repair left 10 edges
   * - 0.57, E's tree, 0.75 ns
     - the ECO stage's route left 12 edges
   * - 0.57, E's tree, 0.8 ns (taken)
     - 34,126 cells, setup +0.542 ns after the ECO stage, register skew
       0.381 ns at sign-off

D1 takes the last, for its setup goal, and misses its 34,000 cells and
0.15 ns of skew. Its ECO stage buffers ``scan_en`` as D's does. Its record
run then failed hold at three scan paths into ``u_coef_asm.cap_q[1]``
(-0.125 ns at the fast corner): the ECO stage had resized six branch cells
to even the leaves, their clock nets were routed again, and the one from
``clkbuf_8_52__f_clk_core`` came back with 315 fF, so leaf 358 arrived
about 0.3 ns late. D1's ECO stage now evens no leaves
(``D1_ECO_LEAF_ROUNDS``); the layout tool then read +0.074 ns of hold and
+0.546 ns of setup, with 34,128 cells without spares.

E: 0.7 ns in hand and an ECO aim of 0.38 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E's record run with 0.7 ns of setup in hand behind the tree failed its
setup goal, +0.407 ns against 0.42 ns, on the window loop from
``u_lsu.w_select0[0]`` into ``u_bitstream.cnt_q[6]``. Trials, register
skew on sign-off's parasitics (``--only parasitics,slack,clocks`` from a
copy of E's configuration naming the trial's files, a folder of its own):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at sign-off
     - Register skew
     - Cells
   * - ECO stage with 0.5 ns in hand
     - the ECO touched 1,596 nets and its route left 716 edges
     - not routed
     - not routed
   * - 0.75 ns behind the tree
     - the route stage's repair left 5 edges, against E's 4
     - not routed
     - not routed
   * - 0.8 ns behind the tree
     - +0.520
     - 0.176 ns
     - 34,708
   * - 0.8 ns, leaves evened six levels up on the global route and in the
       ECO stage
     - the ECO's route left 14 edges
     - not routed
     - not routed
   * - 0.7 ns, ECO stage aiming at 0.33 ns
     - +0.420
     - 0.127 ns
     - not read
   * - 0.7 ns, ECO stage aiming at 0.38 ns (taken)
     - +0.464
     - 0.129 ns
     - 34,692

At 0.8 ns, seven registers of ``u_packet`` north of program bank 0
arrived 0.05 ns after all others (1.829 to 1.955 ns for the rest, 2.005 ns
for them). Their leaf ``clknet_leaf_39_clk_core`` hangs on
``clknet_7_5__f_clk_core``, a 1.6 mm net from the fetch channel round
bank 0. The ECO stage sized the leaf's buffer from ``sg13g2_buf_2`` to
``sg13g2_buf_8`` on the estimate that it would arrive 52 ps earlier, but
the resized cell's nets were routed again, the long net came back with 41
Metal4 segments against 14, and the leaf arrived 7 ps later than before.
With 0.7 ns behind the tree and the ECO stage's last repair aiming at
0.38 ns (``E_ECO_SETUP_MARGIN``, commit 8a2a76a), the ECO touched 88
nets and left two edges; the layout tool read +0.396 ns and sign-off
+0.464 ns. E's own run wrote the trial's final DEF byte for byte, and its
record run passed.

C1: the banks' clock pins on branches of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C1's latest registers at sign-off are the program banks' capture
registers (``u_fetch.d_bank0``, ``u_fetch.d_bank1``,
``u_packet.pk_prog_data``), 23 of the 24 leaves behind
``clkbuf_3_0_0_clk_core`` to ``clkbuf_8_0_0_clk_core``, the branch on
which the banks' clock pins take their early taps; they arrive at 2.40
ns against a mean of 2.25 ns, and the banks lead them by 0.84 ns. Trials
from C1's placement, each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves (layout tool)
     - Setup (layout tool)
     - Cells
   * - the banks' clock pins on branches of their own (``SRAM_OWN_BRANCH``), 0.6 ns in hand
     - 0.129 ns at the tree, 0.102 ns on the global route
     - +0.119 ns after routing (``u_fetch.d_pc[9]`` into
       ``u_decode.e_register[125]``), under the 0.294 ns goal; the ECO
       stage's route left 18 edges, against C1's 8
     - 34,814 routed
   * - the same, 0.8 ns in hand
     - 0.172 ns after the ECO stage
     - +0.457 ns after the ECO stage
     - 35,762
   * - run 58's routed layout, ECO stage evening three levels up
     - 0.272 ns after the ECO stage
     - +0.304 ns
     - 35,001

None met both the cells and the skew with the setup goal, and C1 keeps
run 58's layout (0.225 ns, 35,018 cells), which ``signoff/pending`` lists
with the methods that missed.

A1, C and E's ECO stages
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_c.tcl`` gained ``ECO_PORT_BUFFERS``, and the generic ECO rule
gained per-revision leaf levels and congestion limits, whose defaults are
the former values. A1's ECO stage, run again on the changed script, wrote
the same database, DEF and netlist as before; C's and E's, run again, wrote the same files as well.

Sign-off
--------

Each revision had a record run (``--record`` with run 56's ``--only``
list). Each layout but E's last one then had its whole run under the
release bars in the working build, one at a time, with no other whole run
beside it: all passed but E's former layout, on the mutant bar alone.
The sign-off column below is the release run's (next section), and the
other figures are the record runs'; the register skew is the project's
``register_skew.rpt`` on sign-off's slow parasitics, and the cells are
``flow/cell_classes.py``'s, placed without the spares.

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
     - SIGNOFF FAIL on the mutant bar alone (``tool:`` row)
     - +0.464, +0.051 / +0.090
     - 31.68
     - 0.129
     - 34,692

Excerpt of the release run's log (``make release`` on c3d8c45): the first
and last lines of each whole sign-off, and every failed check::

    signoff 1.6d: jambolan_vld (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28251 die_area_um2=3.0158e+06 core_area_um2=3.0158e+06 cell_area_um2=5.681e+05 wire_length_um=2.458e+0...
    SIGNOFF PASS jambolan_vld: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: jambolan_vld-a1 (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28201 die_area_um2=3.0158e+06 core_area_um2=3.0158e+06 cell_area_um2=5.6776e+05 wire_length_um=2.4412e...
    SIGNOFF PASS jambolan_vld-a1: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: jambolan_vld-a2 (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28273 die_area_um2=3.0158e+06 core_area_um2=3.0158e+06 cell_area_um2=5.6827e+05 wire_length_um=2.5038e...
    SIGNOFF PASS jambolan_vld-a2: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: jambolan_vld-b (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28201 die_area_um2=3.0158e+06 core_area_um2=3.0158e+06 cell_area_um2=5.6819e+05 wire_length_um=2.4421e...
    SIGNOFF PASS jambolan_vld-b: 32 passed; not applicable: levels, faults
    signoff 1.6d: jambolan_vld-c (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28244 die_area_um2=3.0158e+06 core_area_um2=3.0158e+06 cell_area_um2=5.7843e+05 wire_length_um=2.4269e...
    SIGNOFF PASS jambolan_vld-c: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: jambolan_vld-d (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28201 die_area_um2=2.0726e+06 core_area_um2=2.0726e+06 cell_area_um2=5.7243e+05 wire_length_um=2.7028e...
    SIGNOFF PASS jambolan_vld-d: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: jambolan_vld-c1 (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28185 die_area_um2=3.0158e+06 core_area_um2=3.0158e+06 cell_area_um2=5.8407e+05 wire_length_um=2.512e+...
    SIGNOFF PASS jambolan_vld-c1: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: jambolan_vld-d1 (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28273 die_area_um2=2.0726e+06 core_area_um2=2.0726e+06 cell_area_um2=5.6998e+05 wire_length_um=2.6538e...
    SIGNOFF PASS jambolan_vld-d1: 31 passed; not applicable: frozen, levels, faults
    signoff 1.6d: jambolan_vld-b1 (block, ihp-sg13g2)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28273 die_area_um2=3.0158e+06 core_area_um2=3.0158e+06 cell_area_um2=5.6891e+05 wire_length_um=2.5047e...
    SIGNOFF PASS jambolan_vld-b1: 32 passed; not applicable: levels, faults
    signoff 1.6d: jambolan_vld-e (block, ihp-sg13g2)
    FAIL  mutants      1 of 2 items passed, 1383 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    figures: bench_cycles_per_macroblock=148.3 synth_cells=28547 die_area_um2=3.508e+06 core_area_um2=3.508e+06 cell_area_um2=5.8521e+05 wire_length_um=2.5777e+0...
    SIGNOFF FAIL jambolan_vld-e (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The digests of every revision's final database, DEF and netlist are in
``runs/revision_NAME.sha256``, and ``runs/signoff.csv`` holds the record
runs' figures.

Release run from a clean checkout
---------------------------------

Commit c3d8c45 was cloned into a clean folder, its ``build/`` a link to
an empty folder, and ``make release`` ran there with an empty ``HOME``,
from 16:16 to 20:42. ``make -j4 -k layouts`` built the layouts of A,
A1, A2, C, C1, D, D1 and E in about 23 minutes, and A's routed database,
DEF and netlist equalled ``runs/revision_a.sha256``. The whole sign-offs
then ran one at a time, 22 to 25 minutes each, in the order A, A1, A2,
B, C, D, C1, D1, B1 and E, with B's and B1's ECOs built on A1's and
A2's layouts between them. Every revision's final database, DEF and
netlist then equalled its digest in ``runs/`` (30 files,
``check-base-NAME``), and the views of all ten were written. The run ended in "release failed in: signoff", for E's
mutant bar alone. The verdicts are those of the table
above.

Continuous integration (``.ci/run`` on a clean clone of c3d8c45 with an
empty ``HOME``) passed all 37 steps from 16:40 to 17:11, beside the
release run.
