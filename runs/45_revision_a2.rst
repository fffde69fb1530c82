Run 45: revision A2, the program-bank enables in metal
======================================================

Revision A2 is made on revision A1's routed database by ``make
signoff-a2``: ``make a2-plan`` maps the change onto the spares left by A1
again and compares the list with ``eco/a2/change_list.txt``, and A1's stage
script applies it with A1's sign-off parasitics for the timing before the
change. The reference of its equivalence is A2's patched RTL
(``eco/a2/rtl.patch`` on A1's copy) synthesized as A's was.

The cause
---------

A1's sign-off power report by instance (run 44) gives 34.49 mW at the
workload, 17.52 mW of it in the SRAMs and 7.810 and 7.815 mW in the two
program banks, which are enabled in every running cycle while D uses one
bundle. The other five SRAMs take 1.89 mW together, so the banks' second
read is the only large share that a change of enables can reach.

The change
----------

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (group)
     - Nets of A1 tapped
   * - ``may_redirect_n = NOR2(NAND2(NOR2(e_jump, e_branch0), NOR2(e_branch1, e_branch2)), e_branch3)``
     - NOR2, NOR2, NAND2 (10), NOR2 (29)
     - ``e_jump``, ``e_branch[0]`` to ``[3]``
   * - ``read1 = A21OI(NOR2(next_pc9, f2_pc9), may_redirect_n, ~running)``,
       ``read0 = A21OI(INV(NAND2(next_pc9, f2_pc9)), may_redirect_n, ~running)``
     - NOR2, NAND2, inverter, A21OI (5), A21OI (29)
     - ``next_pc[9]``, ``f2_pc[9]``, ``~running`` (``_04497_``)
   * - ``write1 = MUX2(S = addr9, A0 = addr9, A1 = we)``, ``write0 = XOR2(write1, we)``
     - MUX2, XOR2 (5)
     - ``pk_prog_we``, ``pk_prog_addr[9]``
   * - ``termk = MUX2(S = readk, A0 = writek, A1 = readk)``,
       ``enablek = MUX2(S = enable, A0 = enable, A1 = termk)``
     - two MUX2 (5), two MUX2 (29)
     - A's gated enable of both banks (``_06921_``), which holds ``scan_en``
   * - drive
     - bank 0 through A's two inverters; bank 1 through BUF4 (10) and BUF4 (35)
     - bank 1's ``A_MEN`` cut from A's net

17 spares, 39 nets routed again (the tapped nets, the new ones and the
spares' tie nets that lost a pin). The incremental global route left no
congested edge, and the detailed route ended with no violation. Global
routing's estimate flagged one antenna, the routed check found none, and no
spare diode was joined. The busiest
tapped nets, ``next_pc[9]`` and ``pk_prog_we``, reach 8 and 7 loads
against the limit of 8. A's last inverter stands 44 um from bank 0's pin
and the spare BUF4 177 um from bank 1's. No spare lies within 100 um of
either pin, the nearest being group 35's, so the plan's rule of a spare
MUX2 or BUF4 within about 100 um could not be kept, and the transitions
below stand for it.

Results
-------

The first ``make signoff-a2`` passed every check of ``jambolan_vld-a2`` but
``record``, which found no row for the new configuration in
``runs/signoff.csv``; ``make signoff-a2 SIGNOFF_FLAGS=--record`` ran it
again whole and wrote the rows. The release run signs A2 off under the
release bars.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  power        4 of 4 items passed
   SIGNOFF FAIL jambolan_vld-a2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   error run: runs/signoff.csv has no row for jambolan_vld-a2: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (run 44)
     - A2
   * - setup, slow, func
     - +0.727
     - +0.729
   * - hold, fast, func / shift
     - +0.087 / +0.104
     - +0.087 / +0.104
   * - ``A_MEN`` setup slow, bank 0 / 1
     - one net
     - +2.646 / +3.144
   * - ``A_MEN`` hold fast, bank 0 / 1
     - one net
     - +0.716 / +0.789
   * - ``A_MEN`` transition slow / fast, bank 0 / 1 (limit 0.595 / 0.38)
     - one net
     - 0.208 / 0.076, 0.120 / 0.051
   * - SRAM inputs at the fast corner with 60 ps of uncertainty
     - met
     - 536 timed, none missing (``make a2-checks``)
   * - power at the workload (mW)
     - 34.49
     - 27.57
   * - program bank 0 / 1 (mW)
     - 7.810 / 7.815
     - 2.493 / 6.335

The routed netlist is equivalent to A2's patched RTL, registers free. The
mask comparison passes against A and finds Metal2 to Metal5 and Via1 to
Via4 changed against A1. The spare check passes 9 of 9 rules with A1's and
A2's 36 spares exempt, and the reach stays 195.9 um. The scan shift passes
through all eight chains with every SRAM enable low, and the latency and
reset checks pass on A2's copy.

The partial run ``signoff run signoff/jambolan_vld_a2.toml --only
design,bench,coverage,mutants`` passed design, bench and coverage and
failed ``mutants`` over all modules, because mutant 8's proof, which needs
about as much CPU time as sign-off allows it, did not finish there:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 316 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Both whole sign-offs proved mutant 8 equivalent and caught 26 of 30. A2's
draw over all modules keeps A1's survivors 3, 12 and 14 and adds 29, so
the bar now holds only while mutant 8's proof finishes.

Sign-off's mutant draw fell on the new logic twice and both survived the
bench: 29 (``~next_pc[9]`` inverted in bank 0's read term) and 95 (bank
0's ``macro_enable`` stuck at 1). The bank enable checker gained a rule
that no bank is enabled without one of its terms, which fails both, and
the two are now copies in its self-test (verification, "Revision A2").
