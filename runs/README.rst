Layout runs
===========

Each run that decided something has a record of its own. The figures are
taken at the slow corner in mode ``func``, with 5% derates and 0.25 ns of setup
uncertainty: with ideal clocks where the run ended before the clock tree, and
after extraction where it was routed. Hold is given at the slow and the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold, slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 <01_floorplan_grid.rst>`_
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `02 <02_scan_chains.rst>`_
     - placement with repair
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - not measured
   * - `03 <03_first_placement.rst>`_
     - placement with repair
     - -0.41
     - -7.60
     - -0.66 / -0.27
     - 0 (macros and pins), 192 (placed)
     - not run
     - 605,585
   * - `04 <04_clock_tree_and_route.rst>`_
     - detailed route, GDS and views
     - -0.146 (global route)
     - -0.146 (global route)
     - 0.195 / 0.063 (global route)
     - 126 (adjusted capacity)
     - 0
     - 617,629
   * - `05 <05_overflow_stop.rst>`_
     - global route, stopped on overflow
     - -0.146
     - -0.146
     - 0.195 / 0.063
     - 126 (adjusted capacity)
     - not run
     - 617,629
   * - `06 <06_register_file_depth.rst>`_
     - synthesis at six depths
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - see record
   * - `07 <07_fetch_channel.rst>`_
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 197 edges
     - not run
     - not recorded
   * - `08 <08_crossing_blockage.rst>`_
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 254 edges
     - not run
     - not recorded
   * - `09 <09_spread_placement.rst>`_
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 793 edges
     - not run
     - not recorded
   * - `10 <10_plan_macros.rst>`_
     - global route, stopped
     - -0.06 (placed)
     - -0.06 (placed)
     - not recorded
     - 25 edges
     - not run
     - not recorded
   * - `11 <11_corner_blockage.rst>`_
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 48 edges (run 12: 13)
     - not run
     - not recorded
   * - `13 <13_window_strap.rst>`_
     - global route, stopped
     - 0.00 (placed)
     - 0.00 (placed)
     - -0.55 / not recorded (placed)
     - 3 edges
     - not run
     - not recorded
   * - `14 <14_first_route.rst>`_
     - detailed route
     - +0.805
     - 0
     - +0.198 / +0.059
     - 0
     - 0
     - 593,937
   * - `15 <15_frozen_outline.rst>`_
     - detailed route, GDS
     - +0.759
     - 0
     - +0.188 / +0.061
     - 0
     - 0
     - 591,373
   * - `16 <16_first_signoff.rst>`_
     - sign-off of run 15, then runs 17 to 19
     - +0.688 (sign-off)
     - 0
     - +0.046 (sign-off, shift fast)
     - 0
     - 0
     - 591,373
   * - `20 <20_signoff_pass.rst>`_
     - sign-off of run 19: SIGNOFF PASS
     - +0.517
     - 0
     - +0.086 / +0.236 (func), +0.077 (shift fast)
     - 0
     - 0
     - 592,534
   * - `21 <21_revision_b.rst>`_
     - revision B, ECO on run 20's layout: SIGNOFF PASS
     - +0.499
     - 0
     - +0.216 / +0.066 (func), +0.079 (shift fast), 60 ps uncertainty
     - 0
     - 0
     - 592,683
   * - `22 <22_placed_size.rst>`_
     - cells as placed by class, and at depths 24 and 28 before and after
       the hold fix (routed, not signed off)
     - +0.568 (24), +0.753 (28)
     - 0
     - +0.087 / +0.064 shift (24), +0.060 / +0.060 shift (28), fast
     - 0
     - 1 (24), 0 (28)
     - 593,860 (24), 600,643 (28)
   * - `23 <23_hold_fix.rst>`_
     - D-stage hold fix: A and B signed off again, SIGNOFF PASS, B's ECO mended
     - +0.706
     - 0
     - +0.205 / +0.075 (func), +0.046 (shift fast)
     - 0
     - 0
     - 591,656
   * - `24 <24_hand_off_views.rst>`_
     - hand-off views of runs 20 and 21
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `25 <25_release_1_0.rst>`_
     - release 1.0 from a clean checkout: A and B SIGNOFF PASS under the
       release bars, views of both
     - +0.706
     - 0
     - +0.205 / +0.075 (func), +0.046 (shift fast); B +0.055 func, +0.086 shift
     - 0
     - 0
     - 591,656 (A), 591,917 (B)
   * - `26 <26_timing_reports.rst>`_
     - timing reports of the views on run 25's layouts: crossing bounds,
       SRAM clock leads, register skew
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `27 <27_layout_rc.rst>`_
     - release 1.0's routed layout extracted again with the fitted wire
       values: the layout tool's slack against sign-off's
     - +0.740
     - 0
     - +0.183 / +0.096
     - not routed again
     - not run
     - 591,656
   * - `28 <28_size_recovery.rst>`_
     - repair cells by step, gated RTL, new trees and ties; first layout
       signed off (A only), ``clk_stream`` skew 0.058 ns
     - +0.846
     - 0
     - +0.063 (func fast), +0.068 (shift fast)
     - 0
     - 0
     - 557,079
   * - `29 <29_signoff_gated.rst>`_
     - A and B SIGNOFF PASS on the gated RTL (recorded);
       ``clk_stream`` register skew 2 ps over release 1.0
     - +0.647
     - 0
     - +0.162 / +0.068 (func), +0.071 (shift fast); B +0.048 func, +0.084 shift
     - 0
     - 0
     - 555,584 (A), 556,402 (B)
   * - `30 <30_tie_slew.rst>`_
     - A failed electrical: slew on tie nets spanning two macros; B not run
     - +0.653
     - 0
     - +0.063 (func fast), +0.091 (shift fast)
     - 0
     - 0
     - 556,729
   * - `31 <31_signoff_1_1.rst>`_
     - A and B SIGNOFF PASS on the layouts of release 1.1 (recorded)
     - +0.668
     - 0
     - +0.134 / +0.060 (func), +0.096 (shift fast); B +0.039 func, +0.086 shift
     - 0
     - 0
     - 558,124 (A), 558,645 (B)
   * - `32 <32_release_1_1.rst>`_
     - release 1.1 from a clean checkout: A and B SIGNOFF PASS under the
       release bars, views of both
     - +0.668
     - 0
     - +0.134 / +0.060 (func), +0.096 (shift fast); B +0.039 func, +0.086 shift
     - 0
     - 0
     - 558,124 (A), 558,645 (B)
   * - `33 <33_mutant8_proof.rst>`_
     - mutants of A only: mutant 8's proof needs 18 to 26 s of CPU time
       against the sign-off's 21 s limit, which ``patience`` does not change
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `34 <34_hold_gap.rst>`_
     - run 31's layout timed again in the layout tool: hold against sign-off
       by cause, and with coupling scaled and the constraints read again
     - not timed
     - not timed
     - +0.096 / +0.079 (routing stage), +0.136 / +0.059 (fixed)
     - not routed again
     - not run
     - 558,124
   * - `35 <35_spares_base.rst>`_
     - revision A with 42 spare groups, routed and signed off (the base of
       release 1.2); four placements tried at global route, one failed
       sign-off on ``scan_en`` transition
     - +0.727
     - 0
     - +0.212 / +0.087 (func), +0.104 (shift fast)
     - 0
     - 0
     - 568,078
   * - `36 <36_revision_a1.rst>`_
     - revision A1 on the base: 19 spares joined by metal, no cell changed,
       Metal2 to Metal5 and Via1 to Via4 changed; sign-off passed all but
       ``record`` (no row yet), then recorded
     - +0.727
     - 0
     - +0.212 / +0.087 (func), +0.104 (shift fast)
     - 0
     - 0
     - 568,078
   * - `37 <37_revision_b_on_a1.rst>`_
     - revision B's ECO on A1 with A1's sign-off parasitics, recorded: 52
       buffers added, none resized or moved
     - +0.727
     - 0
     - +0.192 / +0.070 (func, 60 ps), +0.091 (shift fast)
     - 0
     - 0
     - 568,528
   * - `38 <38_release_1_2.rst>`_
     - release 1.2 from a clean checkout of 9929c03: A, A1 and B under the
       release bars, A's database equal to its digest, views of all three
     - +0.727
     - 0
     - +0.212 / +0.087 (A, A1), +0.192 / +0.070 (B)
     - 0
     - 0
     - 568,078 (A, A1), 568,528 (B)
   * - `39 <39_revision_c_trial.rst>`_
     - revision C at 7.692 ns from placement to detailed route, with A's
       pins from the second half on: density 0.56, leads of 0.8 ns, the
       register leaves evened out, an ECO stage on the routed database
     - +0.373 (route stage, own extraction)
     - 0
     - +0.242 / +0.047
     - 2 to 8 edges passed to detailed routing
     - 0
     - 574,700
   * - `40 <40_revision_c_signoff.rst>`_
     - revision C signed off after a failed first sign-off (leaves hung
       behind other clock gates), recorded; register skew 0.154 ns against
       0.15 ns, listed
     - +0.314
     - 0
     - +0.211 / +0.067 (func), +0.103 (shift fast)
     - 0
     - 0
     - 574,031
   * - `41 <41_release_1_3.rst>`_
     - release 1.3 from a clean checkout of a29b351: A, A1, B and C under
       the release bars, A's and C's databases equal to their digests,
       views of all four
     - +0.727 (A, A1, B), +0.314 (C)
     - 0
     - +0.212 / +0.087 (A, A1), +0.192 / +0.070 (B), +0.211 / +0.067 (C)
     - 0
     - 0
     - 568,078 (A, A1), 568,528 (B), 574,031 (C)
   * - `42 <42_revision_d_trial.rst>`_
     - revision D's floorplan trial on its own outline: three floorplans
       judged by the placed netlist's global route, one TopMetal1 strap
       cut, the placer stopped at 3% overflow, sizing before buffering
       behind the tree, and the clock-tree trials
     - +0.475 (route stage, own extraction)
     - 0
     - +0.235 / +0.060
     - 2 edges passed to detailed routing
     - 0
     - 564,373
   * - `43 <43_revision_d_signoff.rst>`_
     - revision D signed off, recorded; a variant failed on the
       ``scan_en`` port net's transition; register skew 0.208 ns against
       0.15 ns, listed
     - +0.546
     - 0
     - +0.228 / +0.079 (func), +0.094 (shift fast)
     - 0
     - 0
     - 564,217
   * - `44 <44_release_1_4.rst>`_
     - release 1.4 from a clean checkout of 5669f63: A, A1, B, C and D
       under the release bars, A's, C's and D's databases equal to their
       digests, views of all five
     - +0.727 (A, A1, B), +0.314 (C), +0.546 (D)
     - 0
     - +0.212 / +0.087 (A, A1), +0.192 / +0.070 (B), +0.211 / +0.067 (C),
       +0.228 / +0.079 (D)
     - 0
     - 0
     - 568,078 (A, A1), 568,528 (B), 574,031 (C), 564,217 (D)
   * - `45 <45_revision_a2.rst>`_
     - revision A2 made in metal on A1's routed database, signed off and
       recorded; the partial run missed the mutant bar over all modules
       when mutant 8's proof did not finish
     - +0.729
     - 0
     - +0.212 / +0.087 (func), +0.104 (shift fast)
     - 0
     - 0
     - 568,078
   * - `46 <46_release_1_5_first.rst>`_
     - first release run of 1.5: A and A1 signed off, A2 failed the
       mutant bar on mutant 8's unfinished proof, and the run stopped
       before B, C and D
     - +0.727 (A, A1), +0.729 (A2)
     - 0
     - +0.212 / +0.087 (A, A1, A2)
     - 0
     - 0
     - 568,078 (A, A1, A2)
   * - `47 <47_release_1_5.rst>`_
     - release 1.5 from a clean checkout of fb8edc3: A, A1, A2, B, C and D
       under the release bars, A's, C's and D's databases equal to their
       digests, views of all six
     - +0.727 (A, A1, B), +0.729 (A2), +0.314 (C), +0.546 (D)
     - 0
     - +0.212 / +0.087 (A, A1, A2), +0.192 / +0.070 (B), +0.211 / +0.067
       (C), +0.228 / +0.079 (D)
     - 0
     - 0
     - 568,078 (A, A1, A2), 568,528 (B), 574,031 (C), 564,217 (D)
   * - `48 <48_crossings_case.rst>`_
     - the bank crossing case on A2's copy: bench, coverage and mutant
       draw only (26 of 30 with mutant 29 caught and 8 a survivor), and
       the crossing check
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `49 <49_release_1_6.rst>`_
     - release 1.6 from a clean checkout of b458698: A, A1, A2, B, C and D
       under the release bars with the crossing case in the bench, A's,
       C's and D's databases equal to their digests, views of all six
     - +0.727 (A, A1, B), +0.729 (A2), +0.314 (C), +0.546 (D)
     - 0
     - +0.212 / +0.087 (A, A1, A2), +0.192 / +0.070 (B), +0.211 / +0.067
       (C), +0.228 / +0.079 (D)
     - 0
     - 0
     - 568,078 (A, A1, A2), 568,528 (B), 574,031 (C), 564,217 (D)
   * - `50 <50_stepping_change_lists.rst>`_
     - the steppings' change lists on B's, C's and D's routed databases
       and their ECO stages: the nearest spares failed C1's and D1's enable
       paths (-2.449 and -1.385) and B1's ``f2_pc[9]`` transition; the
       spares chosen instead
     - -2.449 (C1, first mapping), +0.301 (C1, chosen), +0.546 (D1,
       chosen)
     - -9.817 (C1, first mapping), 0 (chosen)
     - not recorded
     - chosen lists: 0 (B1), 7 (C1), 2 (D1) congested gcell edges after
       the change's global route, at most 8
     - 0
     - as the bases
   * - `51 <51_stepping_signoffs.rst>`_
     - B1, C1 and D1 signed off with ``--record``
     - +0.727 (B1), +0.301 (C1), +0.546 (D1)
     - 0
     - +0.192 / +0.070 (B1), +0.211 / +0.066 (C1), +0.228 / +0.079 (D1)
     - 0 (B1), 7 (C1), 2 (D1) edges before detailed routing
     - 0
     - 568,528 (B1), 574,031 (C1), 564,217 (D1)
   * - `52 <52_release_1_7.rst>`_
     - release 1.7 from a clean checkout of c3e94dc: A, A1, A2, B, C, D,
       B1, C1 and D1 under the release bars, A's, C's and D's databases
       equal to their digests, views of all nine
     - +0.727 (A, A1, B, B1), +0.729 (A2), +0.314 (C), +0.301 (C1), +0.546
       (D, D1)
     - 0
     - +0.212 / +0.087 (A, A1, A2), +0.192 / +0.070 (B, B1), +0.211 /
       +0.067 (C), +0.211 / +0.066 (C1), +0.228 / +0.079 (D, D1)
     - 0
     - 0
     - 568,078 (A, A1, A2), 568,528 (B, B1), 574,031 (C, C1), 564,217 (D,
       D1)
   * - `53 <53_revision_e_floorplan.rst>`_
     - revision E: floorplan study (the plan against the banks side by
       side on the south edge), tree and routing trials, final layout
       after the ECO stage
     - +0.599 (layout tool after the ECO stage), +0.669 (sign-off)
     - 0
     - not recorded / +0.092 (layout tool), +0.090 (sign-off)
     - 1 to 3 edges one track over before detailed routing, at most 4
     - 0
     - 582,324
   * - `54 <54_revision_e_signoff.rst>`_
     - E signed off with ``--record``
     - +0.669
     - 0
     - +0.225 / +0.090
     - 3 edges before detailed routing
     - 0
     - 582,324
   * - `55 <55_release_1_8.rst>`_
     - release 1.8 from a clean checkout of 101a954: the ten revisions
       under the release bars, A's, C's, D's and E's databases equal to
       their digests, views of all ten
     - as run 52, and +0.669 (E)
     - 0
     - as run 52, and +0.225 / +0.090 (E)
     - 0
     - 0
     - as run 52, and 582,324 (E)
   * - `56 <56_parser_mend.rst>`_
     - the parser mend: every revision laid out again from its own
       sources, partial sign-offs with ``--record`` and whole ones under
       the release bars (A2, B1, C1 and D1 SIGNOFF PASS)
     - +0.721 (A), +0.079 (C) to +0.736 (A1)
     - 0
     - +0.222 / +0.066 (A)
     - D: 3 edges one track over before detailed routing; A: 0
     - 0
     - 569,335 (A)
   * - `57 <57_ties_and_a2_tree.rst>`_
     - D's ECO with its far tie cells replaced, A2 laid out again with E's
       tree and B1 built on it, each signed off under the release bars
       (A2 and B1 SIGNOFF PASS, D the mutant bar alone)
     - +0.546 (D), +0.647 (A2)
     - 0
     - +0.230 / +0.055 (A2)
     - A2: 0; D: 3 edges one track over before detailed routing, as run 56
     - 0
     - 569,390 (A2)
   * - `58 <58_term_and_layouts.rst>`_
     - the parser's redundant term removed: every revision laid out again,
       A's placement with a second box of thinner cells, D with E's tree,
       E with an ECO setup aim, partial sign-offs with ``--record`` and
       whole ones in the working build, and ``make release`` from a clean
       checkout of c3d8c45
     - +0.380 (C) to +0.723 (A2)
     - 0
     - +0.233 / +0.080 (A)
     - A, A2: 0; D: 5 edges, C1: 1, D1: 5 and E: 2, within each one's limit
     - 0
     - 568,100 (A)
   * - `59 <59_c1_taps_and_e_proofs.rst>`_
     - C1's SRAM tap drivers sized up and its setup margins (taken, commit
       32cb8e8), D1's trials, and E's whole sign-off from a clean checkout
       of 066a5af, which failed on the mutant bar
     - +0.369 (C1)
     - 0
     - +0.246 / +0.090 (C1)
     - C1: 1 edge after the route stage's repair, 2 in its ECO, within its limits
     - 0
     - 584,736 (C1)
   * - `60 <60_d1_swap_and_release_checks.rst>`_
     - D1 laid out again with its tree cells across a macro exchanged in
       pairs (commit e4cd48c), C1's and E's whole sign-offs from a clean
       checkout of 3e9a3b3, and D1's and every layout's digest from a clean
       checkout of e4cd48c
     - +0.562 (D1)
     - 0
     - +0.252 / +0.079 (D1)
     - D1: 7 edges after the route stage's repair, 1 in its ECO, within its limits
     - 0
     - 568,410 (D1)

A picture of the placed layout is written by ``make image`` to
``build/jambolan_vld_placed.png``, and one of the routed layout by ``make gds``
to ``build/backend/gds/jambolan_vld.png``, drawn as the README's picture.
``runs/signoff.csv`` holds the figures of the last recorded sign-off run.
