Run 50: the steppings' change lists and their first timing
==========================================================

A2's planning script (``flow/eco_a2_plan.tcl``), taught to find the base's
registers, enable gate and running term by function and connection, wrote
a change list for each stepping on its base's routed database, and A1's
stage script (``flow/eco_a1.tcl``) applied it, in the working checkout
with B's, C's and D's databases as released (C's and D's equal to their
digests). Given A1's layout, the script wrote A2's committed list again
byte for byte (``make a2-plan``). The figures below are the stage's own,
on its extraction scaled to the corners, with each base's sign-off
parasitics for the timing before the change.

.. list-table::
   :header-rows: 1

   * - Base
     - Enable gate found
     - Running term (inverted)
     - Chain to both pins
   * - B
     - ``_30348_``, A21OI, on ``_06921_`` (A's)
     - ``_04497_``, NAND2B of ``core_in_sync`` and the halt flag, 1 load
     - two inverters, the last 44 um from bank 0's pin
   * - C
     - ``_30602_``, A21OI, on ``_07298_``
     - ``net43113``, a buffered copy of a NAND2, 1 load
     - two buffers, the first east of bank 0 and the last 224 um from
       bank 0's pin
   * - D
     - ``_30012_``, A21OI, on ``_06679_``
     - ``_01579_``, NAND2B, 4 loads
     - two inverters, the last 49 um from bank 0's pin

First mapping: the nearest spares
---------------------------------

Each base's first list took the spares nearest E's five flags and the
enable gate, by A2's rules; D's ``next_pc[9]``, at 7 loads, gave its two
new loads to group 1's BUF4 under the fanout limit.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Setup, slow, func
     - Worst enable path
     - Cause
   * - B1
     - +0.717 (B: +0.717)
     - bank 0 ``A_MEN`` +2.661, bank 1 +3.284
     - the mapping is A2's on the same spares
   * - C1
     - -2.449, 38 ends failing
     - bank 0 ``A_MEN`` -2.449, bank 1 -1.247
     - ``may_redirect_n``'s NOR2 (group 29) drove 0.339 pF to read gates
       in groups 35 and 36 on either side of the pins (slew 4.3 ns, 3.3 ns
       of delay), and bank 0's read gate, term gate, enable gate and
       buffer alternated between groups 36 and 35
   * - D1
     - -1.385, 2 ends failing
     - bank 0 ``A_MEN`` -1.385, bank 1 -0.596
     - ``e_jump`` drove 0.210 pF round bank 0's east end to group 28, the
       NAND2 0.112 pF to group 29, ``may_redirect_n``'s NOR2 0.189 pF to
       groups 4 and 26, and bank 0's gates alternated between groups 4 and
       26

.. code-block:: text

   C1, first mapping, bank 0 A_MEN, slow corner (pins_after.rpt)
        3    0.027    0.157    0.480    2.458 v u_decode.e_branch[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        1    0.046    0.437    0.419    3.028 v spare_10_2_nand2_1/Y (sg13g2_nand2_1)
        2    0.339    4.298    3.325    6.353 ^ spare_29_5_nor2_1/Y (sg13g2_nor2_1)
        2    0.088    1.521    2.570    8.923 v spare_36_6_a21oi_1/Y (sg13g2_a21oi_1)
                                         8.150   data required time
                                        -2.449   slack (VIOLATED)

Mappings chosen for C1 and D1
-----------------------------

In C and D the registers of the terms lie north of program bank 0 and the
nonzero-count memory, which both reach from the die's west edge to about
x 784, and the fetch channel south of bank 0 holds the pins and, in C,
the enable gate. A net between them goes round the macros' east end,
about 1.2 mm (see ``doc/jambolan_vld_c1_change.png``). The chosen spares are
committed in ``eco/c1/spare_choices.txt`` and ``eco/d1/spare_choices.txt``,
each with its reason, and the script takes them in their roles.

- C1, second mapping: each bank's read, term and enable gates and its
  pin's BUF4 in one channel group (35 for bank 1, 36 for bank 0), with a
  BUF4 on ``may_redirect_n``. The stage gave +0.241 setup and +1.162 ns
  on the enable paths, but ``signoff run signoff/jambolan_vld_c1.toml
  --only electrical,slack`` failed: the NOR2 of ``fetch_low`` drove
  309.3 fF and the ``pk_prog_addr[9]`` register 322.2 fF round bank 0
  (at most 300 fF), with transitions up to 3.97 ns against 1.5 ns.
- C1, third mapping (committed): each read term is made north of bank 0,
  bank 1's in group 29 and bank 0's in group 10 beside E's flags, and a
  BUF4 of the same group carries it round bank 0; group 5's BUF4 carries
  ``pk_prog_addr[9]``. The write, term and enable gates and the pins'
  BUF4s stay in groups 35 and 36. The stage gave +0.243 setup and
  ``--only electrical,slack`` passed with +0.301 (C: +0.314): the worst
  path, ``d_bank0[53]`` to ``e_register[113]`` as in C, lost 13 ps in an
  A22OI and an inverter near the rerouted nets.
- D1 (committed): ``may_redirect_n`` is made in groups 29 and 28 among E's
  flags round bank 0's east end and carried by group 28's BUF4 to bank
  0's gates in group 4 beside D's enable gate and the chain's first
  inverter; bank 1's read and term gates stand in group 26 and its enable
  gate beside its turn buffer in group 4. The stage gave +0.474 setup (D:
  +0.476) and the enable paths +1.184 ns at least; ``--only
  electrical,slack`` passed with +0.546.

B1's whole sign-off
-------------------

``make signoff-b1 SIGNOFF_FLAGS=--record`` with the first mapping passed
every check but ``electrical``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 102 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _32505_/B 1.014 ns (at most 1), spare_5_3_nand2_1/B 1.008 ns (at most 1)
   SIGNOFF FAIL jambolan_vld-b1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

All six pins are on ``f2_pc[9]``, whose transition B's repair had left at
0.807 ns against B's 1.0 ns limit; the NOR2 and NAND2 of group 5 took it to
1.008 ns. In ``eco/b1/spare_choices.txt`` the two loads now take group 5's
BUF4, 34 um from the register, one load where there were two, and the
stage's extraction gives 0.978 ns (1.008 ns for the first list on the
same extraction). A2 has the same loads under A's 1.5 ns limit.

The planning script's self-test (``make steppings-plan-selftest``) ran on
B's database: it stopped on a copy whose enable gate takes ``scan_en`` on
another input (``the bank enable is not blocked by scan_en``), on B's own
database with A1's spares left out of the used list (``spare spare_7_0_inv_2
drives a load in revision B, but USED_SPARES does not name it``), and on a
chosen spare that A1 uses (``spare_7_5_nor2_1 is used already``).
