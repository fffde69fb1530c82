Run 60: D1 laid out again, and C1's and E's sign-offs from a clean checkout
===========================================================================

This run signs off C1's layout of commit 32cb8e8 and E's unchanged layout
under the release bars from a clean checkout, and lays D1 out again so
that it keeps within its cells. It ran on this machine at the pinned four
threads a flow; each trial had a folder of its own from D1's synthesis and
placement, and the register skew of a trial was read on sign-off's slow
parasitics of that trial (``--only parasitics`` from a copy of D1's
configuration naming the trial's files, a folder of its own).

E: the mutant draw
------------------

On the working build of 32cb8e8, E's draw alone (``signoff run
signoff/jambolan_vld_e.toml --only mutants``, signoff 1.6d) passed: 27 of
30 over all modules with survivors 3, 12 and 14, mutants 8 and 17 proved
equivalent and 13 set aside by rule; 17 of 20 in control logic. Sign-off
now proves the two never-reset mutants with ABC's ``pdr`` on a netlist of
their own (``spread8``, ``spread17`` and their strict forms), which
ended after 12.7 s and 14.8 s of CPU under ``prlimit --cpu=21``; run 59's
``dprove`` under a 20 s limit is gone from the draw. Sign-off noted that
nothing failed under the row ``jambolan_vld-e:mutants:all``, which commit
3e9a3b3 removes.

C1 and E under the release bars
-------------------------------

From a clean clone of 3e9a3b3 with an empty ``build/`` and an empty
``HOME``, ``make signoff-e SIGNOFF_FLAGS=--release`` and then ``make
signoff-c1 SIGNOFF_FLAGS=--release`` ran one after the other (15 and 18
minutes), each building its layout first:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, hold func / shift (ns)
     - Power (mW)
     - Static IR drop
     - Register skew (project's check)
     - Mutants, all / control
   * - C1
     - SIGNOFF PASS (31 checks)
     - +0.369, +0.093 / +0.090
     - 31.68
     - 0.091%
     - 0.104 ns, at most 0.150
     - 27 of 30 (8 and 17 proved; mutant 8's proof took 19.0 s of CPU) / 17 of 20
   * - E
     - SIGNOFF PASS (31 checks)
     - +0.464, +0.051 / +0.090
     - 31.68
     - 0.076%
     - 0.129 ns, at most 0.150
     - 27 of 30 (8 and 17 proved, 14.4 s and 14.9 s) / 17 of 20

``make check-base-c1 check-base-e`` in the same checkout then found both
final databases, DEFs and netlists equal to their digests in ``runs/``.
E's figures equal those of its run 58 record in ``runs/signoff.csv``; C1's
equal its record run on the layout of 32cb8e8.

D1: cells within 34,000
-----------------------

Run 59's best D1 layout (0.8 ns of setup in hand behind the tree, leaves
evened six levels up on the global route), rebuilt here, read 0.189 ns of
register skew at sign-off and 34,132 cells without spares: 31,846 after
placement, 33,882 after the tree stage, 34,130 after the route stage and
34,132 after the ECO stage.

Where the cells go
~~~~~~~~~~~~~~~~~~

- Setup repair behind the tree at 0.8 ns kept about 140 cells more than at
  0.7 ns (33,882 against 33,741 after the tree stage).
- The route stage's repair on the global-route wires inserted 248 buffers
  in 248 nets, though it found only 7 transitions over their limit. 58 of
  60 nets sampled had exactly eight loads, the fanout limit, and many were
  leaf nets of the scan_en and reset trees. Run again by hand on the tree
  stage's database, the repair inserted 248 buffers with the stage's
  margins (15% of load, 10% of transition) and with a fanout limit set to
  8 or 9 for the repair, and on another trial's database more without
  margins than with them, so the margins and the fanout limit are not the
  cause; what the repair buffers these nets for was not found.
- Setup repair behind the tree gives slack beyond its margin back for
  area, and shrank the scan_en and reset trees' buffers from
  ``sg13g2_buf_4`` to ``sg13g2_buf_1`` (no timing sees them in the
  functional mode). Kept at their size through that repair (trial below),
  the trees lost no buffers but the layout held more cells, so this was
  dropped.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Trial
     - Register skew at sign-off
     - Cells, less spares
     - Setup (layout tool, after the ECO stage)
   * - 0.8 ns, six levels (run 59's best)
     - 0.189 ns
     - 34,132
     - +0.504
   * - 0.8 ns, six levels, scan_en and reset trees kept at size behind the tree
     - 0.254 ns on the layout tool's extraction
     - 34,292
     - +0.554
   * - 0.7 ns, six levels, trees kept at size
     - not routed: the route stage's repair left 11 edges, against 8
     - not routed
     - not routed
   * - 0.7 ns, six levels
     - 0.284 ns, latest leaves 358 (+0.19 ns over the mean) and 95 (+0.15 ns)
     - 33,981
     - +0.455
   * - 0.7 ns, six levels, tree cells across a macro exchanged in pairs
       (``ROUTE_MACRO_SWAP``, taken)
     - 0.189 ns
     - 33,992
     - +0.507 (sign-off's partial run: +0.562, hold +0.079)
   * - 0.8 ns, six levels, exchanged in pairs
     - not routed: the route stage's repair left 9 edges, against 8
     - not routed
     - not routed
   * - the taken trial, ECO stage evening leaves (30 rounds, three levels)
     - 0.172 ns
     - 33,992
     - +0.350, and the ECO's route left 7 edges
   * - the same, one level (the leaf's own driver)
     - 0.178 ns
     - 33,992
     - +0.501, and the ECO's route left 7 edges
   * - the same, two levels
     - 0.179 ns
     - 33,992
     - +0.509, and the ECO's route left 7 edges

With 0.7 ns in hand the two latest leaves at sign-off were 358 and 95.
Leaf 358, north of coefficient bank 1, hung on ``clknet_8_52__f_clk_core``,
whose driver stands in the channel below the bank (1,590 um of wire for 4
pins), and leaf 95, in the channel, on ``clknet_8_9__f_clk_core``, driven
from north of the bank (1,738 um for 5 pins); the bank reaches the east
edge of the die, so both wires go round its west end. On the global route
the two were already 0.13 and 0.07 ns after the mean with their buffers at
``sg13g2_buf_16``, so no sizing could bring them in. The route stage now
exchanges such tree cells in pairs between two drivers on either side
(commit 8ed9fff): on D1 it found nine cells across a macro from their
driver and exchanged four, leaves 358 and 95 and the branch buffers
``clkbuf_7_8_0_clk_core`` and ``clkbuf_7_13_0_clk_core``. The latest leaf
at sign-off is then leaf 44 (``sg13g2_buf_1``, west end of the channel)
and the earliest the gated tag branches east of bank 0.

The taken trial keeps D1's 0.42 ns setup goal and its cells, and its
skew is within release 1.8's 0.208 ns but over 0.15 ns. Evening the
leaves in the ECO stage as well brought the skew to 0.172 ns, still over
0.15 ns, and cost 0.157 ns of setup on the layout tool's extraction
(+0.350 ns, against the goal of 0.42 ns). Evening there by the leaf's own
driver, or two levels up, kept the setup and gave 0.178 and 0.179 ns;
these ran after the taken layout's sign-off, reach 0.15 ns no better, and
were not taken, since taking one needs D1's layout and its whole sign-off
again for 0.011 ns. In each the earliest leaves are the gated tag branches
east of coefficient bank 0 (about 1.49 ns) and the latest the leaves at
the west end of the channel between the coefficient banks and north-west
of it (about 1.67 ns). D1's own
run of the taken settings wrote the trial's final DEF and database byte
for byte, and ``runs/revision_d1.sha256`` holds them.

D1's record run (``--record`` with run 56's ``--only`` list, working
build) gave setup +0.562 ns (``u_decode.e_bs_op[0]`` into
``u_bitstream.win_q[27]``), hold +0.079 ns (func) and +0.093 ns (shift),
28.83 mW and 0.067% of static IR drop, and wrote D1's rows of
``runs/signoff.csv``.

Release checks of e4cd48c
-------------------------

From a clean clone of e4cd48c with an empty ``build/`` and an empty
``HOME``, ``make -j3 -k layouts`` built the eight layouts in 13 minutes,
and ``make check-base`` and ``check-base-NAME`` for A1, A2, C, C1, D, D1
and E found every final database, DEF and netlist equal to its digest in
``runs/``. ``make check-base-b`` and ``check-base-b1`` need A1's and A2's
sign-off parasitics, which sign-off's partial runs (``--only
parasitics``) then wrote, and B's and B1's ECO layouts equalled their
digests too. So the route stage's new pair exchange, which only D1 sets,
left every other layout as it was. ``make signoff-d1
SIGNOFF_FLAGS=--release`` then ran in 12 minutes. Continuous integration
(``.ci/run`` on another clean clone of e4cd48c, empty ``HOME``) passed
37 of 37 steps in 12 minutes beside it.

Excerpts of the three whole runs and the project's skew check after
each::

   SIGNOFF PASS jambolan_vld-e: 31 passed; not applicable: frozen, levels, faults
   clk_core register skew 0.129 ns, at most 0.150
   SIGNOFF PASS jambolan_vld-c1: 31 passed; not applicable: frozen, levels, faults
   clk_core register skew 0.104 ns, at most 0.150
   SIGNOFF PASS jambolan_vld-d1: 31 passed; not applicable: frozen, levels, faults
   clk_core register skew 0.189 ns, at most 0.150
   missed, and listed in signoff/pending: d1-register-skew  0.189 ns against 0.15 ns ...

D1's draw (A2's RTL) caught 26 of 30 over all modules (86.7%, against
85%) and 17 of 20 in control logic: mutant 17 was proved equivalent, and
mutant 8's proof was stopped at the 21 s CPU limit (its ``pdr`` log ends
at 13.1 s of its own time) and counted as a survivor. C1's draw of the
same RTL proved mutant 8 after 19.0 s. D1's SRAM inputs: 536 timed, none
missing hold at the fast corner with 60 ps of uncertainty.
