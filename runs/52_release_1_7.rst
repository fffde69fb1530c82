Run 52: release 1.7
===================

A clean clone of commit c3e94dc with an empty ``build/`` ran ``make
release``: ``make check-base``, the nine revisions with their own checks
and sign-offs under the release bars, ``make check-base-c``, ``make
check-base-d`` and the views, in 120 minutes (7,197 s). Nothing failed.
Continuous integration ran on another clean clone of the same commit
during the first part of the run and passed (24 steps, 612 s).

.. code-block:: text

   build/backend/route/jambolan_vld.odb: OK
   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   the committed change list matches revision A1's layout
   bank enable check: PASS, 13 runs on a2, directed cases seen
   SIGNOFF PASS jambolan_vld-a2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-d: 30 passed; not applicable: lock, frozen, levels, faults
   the committed change list matches revision B's layout
   plan self-test no_scan_block: PASS, stopped with: ... the bank enable is not blocked by scan_en
   SIGNOFF PASS jambolan_vld-b1: 30 passed; not applicable: lock, rebuilt, levels, faults
   the committed change list matches revision C's layout
   SIGNOFF PASS jambolan_vld-c1: 31 passed; not applicable: lock, levels, faults
   clk_core register skew 0.155 ns, at most 0.150
   the committed change list matches revision D's layout
   SIGNOFF PASS jambolan_vld-d1: 31 passed; not applicable: lock, levels, faults
   clk_core register skew 0.208 ns, at most 0.150
   build/c/backend/eco/jambolan_vld.odb: OK
   build/d/backend/eco/jambolan_vld.odb: OK

A's, C's and D's final databases equal their digests, and the routed
DEFs of A2, B, B1, C1 and D1 are byte-identical to those of the working
checkout (runs 49 and 51). ``record`` passed for all nine against
``runs/signoff.csv``, whose rows for B1, C1 and D1 run 51 wrote. A2's
goals (power at most 30.0 mW, setup at least 0.42 ns) passed with the
steppings', and the missed register skews are listed in
``signoff/pending`` (C 0.154, C1 0.155, D and D1 0.208 ns). The clone had
no lock folder beside it, so ``lock`` had nothing to compare; the working
checkout's ``signoff lock`` passed. Each stepping's ``bank_enable_pins.rpt``
equals run 51's.

.. list-table::
   :header-rows: 1

   * - Revision
     - Power (mW)
     - Setup, hold (ns)
     - Over all modules
     - In control logic
     - Bench runs (s)
   * - A
     - 34.49
     - +0.727, +0.087
     - 27 of 30 (8 and 17 proved; 3, 12, 14 survive)
     - 18 of 20 (109, 111)
     - 13.3
   * - A1
     - 34.49
     - +0.727, +0.087
     - 26 of 30 (3, 8, 12, 14 survive)
     - 18 of 20 (109, 111)
     - 13.4
   * - A2
     - 27.57
     - +0.729, +0.087
     - 26 of 30 (3, 8, 12, 14 survive; 29 caught)
     - 17 of 20 (95, 109, 111)
     - 13.1
   * - B
     - 34.49
     - +0.727, +0.070
     - 27 of 30 (8 and 17 proved; 3, 12, 14 survive)
     - 18 of 20 (109, 111)
     - 11.4
   * - B1
     - 27.58
     - +0.727, +0.070
     - 26 of 30 (3, 8, 12, 14 survive; 29 caught)
     - 17 of 20 (95, 109, 111)
     - 12.7
   * - C
     - 38.76
     - +0.314, +0.067
     - 26 of 30 (3, 8, 12, 14 survive)
     - 18 of 20 (109, 111)
     - 11.9
   * - C1
     - 31.17
     - +0.301, +0.066
     - 26 of 30 (3, 8, 12, 14 survive; 29 caught)
     - 17 of 20 (95, 109, 111)
     - 12.4
   * - D
     - 34.93
     - +0.546, +0.079
     - 26 of 30 (3, 8, 12, 14 survive)
     - 18 of 20 (109, 111)
     - 14.3
   * - D1
     - 28.06
     - +0.546, +0.079
     - 26 of 30 (3, 8, 12, 14 survive; 29 caught)
     - 17 of 20 (95, 109, 111)
     - 13.8

Mutant 17 was proved equivalent and 13 set aside in every draw over all
modules. On A2's copy mutant 29 (bank 0's read term with ``~next_pc[9]``
inverted) was caught by ``test=program,seed=8`` in all four draws, so the
bar holds with mutant 8 a survivor. Mutant 8's proof finished on A and B
and not on the others; in run 49 it finished on A alone. Coverage is
98.78% of lines everywhere and 97.18% of branches on A, 97.41% on the
others. The bench's twelve runs took 11.4 to 14.3 s of sign-off's 40 s.
