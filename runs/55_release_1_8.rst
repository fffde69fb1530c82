Run 55: release 1.8
===================

A clean clone of commit 101a954 with an empty ``build/`` ran ``make
release``: ``make check-base``, the ten revisions with their own checks
and sign-offs under the release bars, ``make check-base-c``, ``make
check-base-d``, ``make check-base-e`` and the views, in 139 minutes
(8,345 s). Nothing failed. Continuous integration ran on another clean
clone of the same commit during the first part of the run and passed (36
steps, 808 s).

.. code-block:: text

   build/backend/route/jambolan_vld.odb: OK
   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-a2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-d: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-b1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS jambolan_vld-d1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS jambolan_vld-e: 30 passed; not applicable: lock, frozen, levels, faults
   clk_core register skew 0.127 ns, at most 0.150
   build/c/backend/eco/jambolan_vld.odb: OK
   build/d/backend/eco/jambolan_vld.odb: OK
   build/e/backend/eco/jambolan_vld.odb: OK

A's, C's, D's and E's final databases equal their digests (with their
DEFs and netlists), and E's routed layout is the one that run 54 signed
off. The routed DEFs of A1, A2, B, B1, C1 and D1, and A's, C's and D's,
are byte-identical to run 52's, so the stage scripts' new variables left
every released layout as it was. ``record`` passed for all ten against
``runs/signoff.csv``, whose row for E run 54 wrote, and the goals of A2,
B1, C1, D1 and E on power and setup passed. The missed register skews
are listed in ``signoff/pending`` (A1 and A2 0.223, C 0.154, C1 0.155, D
and D1 0.208 ns). The clone had no lock folder beside it, so ``lock`` had
nothing to compare; the working checkout's ``signoff lock`` passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Power (mW)
     - Setup, hold (ns)
     - Over all modules
     - In control logic
   * - A
     - 34.49
     - +0.727, +0.087
     - 27 of 30
     - 18 of 20
   * - A1
     - 34.49
     - +0.727, +0.087
     - 26 of 30
     - 18 of 20
   * - A2
     - 27.57
     - +0.729, +0.087
     - 26 of 30
     - 17 of 20
   * - B
     - 34.49
     - +0.727, +0.070
     - 26 of 30
     - 18 of 20
   * - B1
     - 27.58
     - +0.727, +0.070
     - 26 of 30
     - 17 of 20
   * - C
     - 38.76
     - +0.314, +0.067
     - 26 of 30
     - 18 of 20
   * - C1
     - 31.17
     - +0.301, +0.066
     - 26 of 30
     - 17 of 20
   * - D
     - 34.93
     - +0.546, +0.079
     - 26 of 30
     - 18 of 20
   * - D1
     - 28.06
     - +0.546, +0.079
     - 26 of 30
     - 17 of 20
   * - E
     - 31.96
     - +0.669, +0.090
     - 27 of 30 (3, 12, 14 survive)
     - 17 of 20 (95, 109, 111 survive)

The figures of A to D1 equal run 52's. E's equal run 54's, and its views (GDS, LEF,
Liberty at three corners, netlist, SPEF, SDC, port path, crossing, clock
lead and skew reports) are in ``build/e/backend/views``.
