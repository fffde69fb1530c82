Run 59: C1's tap drivers, D1's leaves, and E's mutant proofs under a CPU limit
==============================================================================

This run looked for the causes of C1's and D1's register skews and cell
counts, and ran E's whole sign-off under the release bars from a clean
checkout of 066a5af. It ran on this machine at the pinned four threads a
flow, each trial in a folder of its own from the revision's synthesis, with
the register skew read by ``handoff_timing.tcl`` on sign-off's slow
parasitics of the trial (``--only parasitics`` from a copy of the
revision's configuration naming the trial's files, a folder of its own).
Commit 32cb8e8 holds C1's result; D1's trials were not taken (run 60 lays
D1 out again).

E under the release bars: the mutant proofs stopped by the CPU limit
---------------------------------------------------------------------

From a clean clone of 066a5af with an empty ``build/``, ``make signoff-e
SIGNOFF_FLAGS=--release`` rebuilt E's layout in about eight minutes and
ended SIGNOFF FAIL on the mutant bar alone: 25 of 30 over all modules,
none proved equivalent. The proof logs of mutants 8 (``u_lsu.m_select1``
never reset) and 17 (``u_bitstream.m_t1_q`` never reset) were empty. A
second run of the draw alone kept the proofs' netlists, and the logged
command, run by hand on them, showed what ended them: the sign-off then
installed ran each proof as ``prlimit --cpu=20 --core=0 yosys-abc`` with
ABC's ``dprove``. Its first phase printed "No output failed in 0 frames.
Time = 0.05 sec" and "Reached local conflict limit (500)", the next phase
ran on, and the process was killed at 20.0 s of CPU (exit status 137)
before it wrote its buffered log. With ``--cpu=900`` the same command
proved mutant 17 equivalent after 281.7 s and was killed undecided on
mutant 8 at 900 s.

Run 60 ran the same draw under sign-off 1.6d, which proves these mutants
by another route, and it passed; the pending row that this run's finding
had kept is gone (run 60).

C1: the banks' clock taps on a one-drive buffer
-----------------------------------------------

On run 58's layout (0.225 ns of skew at sign-off, 35,018 cells without
spares) the latest 88 leaves, the program banks' capture registers among
them, all hang below ``clknet_4_0_0_clk_core``, on which both program
banks' clock pins take their early tap. The tree builder drove that net
with a ``sg13g2_buf_1`` for its one load; with the two macro pins on it
the cell's output edge took 0.26 ns, and the leaves behind it arrived
about 0.15 ns after the mean. The tap drivers are now sized up to
``sg13g2_buf_8`` (``SRAM_TAP_MIN_DRIVE``, as A1 has it).

.. list-table::
   :header-rows: 1

   * - Trial
     - Register skew
     - Cells, less spares
     - Setup
   * - tap drivers sized up, ECO stage evening leaves, no ECO aim
     - 0.160 ns at sign-off
     - 35,045
     - +0.253 ns (layout tool), under the 0.294 ns goal
   * - the same, ECO stage evening no leaves, aiming at 0.33 ns
     - 0.128 ns (layout tool)
     - 35,044
     - +0.353 ns (layout tool)
   * - the same, 0.55 ns in hand behind the tree (taken)
     - 0.104 ns at sign-off
     - 34,961
     - +0.369 ns at sign-off
   * - the same, setup repair sizing first
     - not read
     - not read
     - -0.164 ns before the ECO stage, whose route left 117 edges

The ECO stage evens no leaves in C1 (``C1_ECO_LEAF_ROUNDS``): its resized
branch cells had their nets routed again, which took the leaves from
0.128 ns apart after routing to 0.159 ns. The taken settings were rebuilt
twice in the working build with the same digest, which
``runs/revision_c1.sha256`` holds since 32cb8e8. C1's record run on that
layout gave setup +0.369 ns, hold +0.090 ns and 31.68 mW
(``runs/signoff.csv``).

D1: the latest leaves
---------------------

Run 58's D1 layout, rebuilt equal to its digest, read 0.245 ns of skew at
sign-off, 34,128 cells without spares and +0.546 ns of setup on the
layout tool's extraction. The latest leaves were 54 to 57, under
``clknet_8_2__f_clk_core``, a ``sg13g2_buf_2`` driving four leaves in the
north-west corner above coefficient bank 1, and leaf 358
(``u_coef_asm.cap_q[1][38]`` and ``[42]``, ``u_coef_asm.eng_row_q[0]``)
north of bank 1, fed from ``clknet_8_52__f_clk_core`` in the channel
below it, whose route went round the bank's west end (1.2 mm for 220 um on
the global route).

.. list-table::
   :header-rows: 1

   * - Trial
     - Register skew at sign-off
     - Cells, less spares
     - Other
   * - 0.8 ns in hand, leaves evened six levels up on the global route
     - 0.189 ns (0.179 ns on the layout tool's extraction)
     - 34,132
     - setup +0.550 ns, hold +0.079 ns at sign-off
   * - 0.7 ns in hand, six levels
     - 0.275 ns
     - 33,981
     - setup +0.455 ns (layout tool)
   * - 0.75 ns in hand, six levels
     - 0.297 ns
     - 34,236
     -
   * - leaves evened again after the route stage's repair, 0.8, 0.7 and
       0.75 ns in hand
     - 0.202, 0.277 and 0.222 ns
     - 34,130, 33,981 and 34,241
     -
   * - the builder's clusters at 150 um across
     - not routed
     - not routed
     - 0.7 ns more insertion delay; the global route left 12 edges
   * - leaves across a macro from their driver moved to the nearest
       driver on their side, at the tree stage
     - 0.306 and 0.247 ns spread at the tree
     - not routed
     - the ECO stage's route left 660 edges
   * - the same moves at the route stage
     - 0.259 to 0.305 ns
     - not read
     -
   * - tap drivers sized up as in C1
     - not routed
     - not routed
     - the global route left 16 edges
   * - leaves evened to a band of 0.04 ns on the global route
     - not routed
     - not routed
     - stopped: each round took minutes without converging

The moves of single leaves to another driver left that driver's level
uneven and were dropped; run 60 exchanges such cells in pairs instead.
