Run 49: release 1.6
===================

A clean clone of commit b458698 with an empty ``build/`` ran ``make
release``: ``make check-base``, the six revisions with their own checks
and sign-offs under the release bars, ``make check-base-c``, ``make
check-base-d`` and the views, in 87 minutes (5,202 s). Nothing failed.
Continuous integration ran on another clean clone of the same commit
during the first part of the run and passed (24 steps, 563 s).

.. code-block:: text

   build/backend/route/jambolan_vld.odb: OK
   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   the committed change list matches revision A1's layout
   bank enable check: PASS, 13 runs on a2, directed cases seen
   SIGNOFF PASS jambolan_vld-a2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS jambolan_vld-c: 30 passed; not applicable: lock, frozen, levels, faults
   clk_core register skew 0.154 ns, at most 0.150
   SIGNOFF PASS jambolan_vld-d: 30 passed; not applicable: lock, frozen, levels, faults
   clk_core register skew 0.208 ns, at most 0.150
   build/c/backend/eco/jambolan_vld.odb: OK
   build/d/backend/eco/jambolan_vld.odb: OK
   exit 0 after 5202 s

The release changes only the bench's program run, its new case and the
documents. A's, C's and D's final databases equal their digests, and
A1's, A2's and B's routed DEFs are byte-identical to run 47's. Every
figure of every revision's ``report.json`` equals run 47's but the RTL
simulation time and A's mutant percentage, so ``record`` passed for all
six and ``runs/signoff.csv`` was not renewed. The clone had no lock folder
beside it, so ``lock`` had nothing to compare; the working checkout's
``signoff lock`` passed.

Each revision's program run took the new case and compared 329 header
word intervals of seven cases, against 315 of six:

.. list-table::
   :header-rows: 1

   * - Revision
     - Program run, core cycles (run 47, run 49)
     - Twelve runs, s (run 47, run 49)
     - Over all modules, run 47
     - Over all modules, run 49
     - Control logic, runs 47 and 49
     - Lines, branches, runs 47 and 49
   * - A
     - 153,379, 156,439
     - 13.4, 12.2
     - 26 of 30; survivors 3, 8, 12, 14
     - 27 of 30; survivors 3, 12, 14; 8 proved
     - 18 of 20; survivors 109, 111
     - 98.78%, 97.18%
   * - A1
     - 153,379, 156,439
     - 16.8, 12.2
     - 26 of 30; survivors 3, 8, 12, 14
     - 26 of 30; survivors 3, 8, 12, 14
     - 18 of 20; survivors 109, 111
     - 98.78%, 97.41%
   * - A2
     - 153,379, 156,439
     - 13.7, 14.1
     - 26 of 30; survivors 3, 12, 14, 29; 8 proved
     - 26 of 30; survivors 3, 8, 12, 14; 29 caught in ``test=program``
     - 17 of 20; survivors 95, 109, 111
     - 98.78%, 97.41%
   * - B
     - 153,379, 156,439
     - 12.6, 14.1
     - 26 of 30; survivors 3, 8, 12, 14
     - 26 of 30; survivors 3, 8, 12, 14
     - 18 of 20; survivors 109, 111
     - 98.78%, 97.41%
   * - C
     - 154,886, 158,231
     - 12.2, 13.7
     - 26 of 30; survivors 3, 8, 12, 14
     - 26 of 30; survivors 3, 8, 12, 14
     - 18 of 20; survivors 109, 111
     - 98.78%, 97.41%
   * - D
     - 153,379, 156,439
     - 13.9, 13.6
     - 26 of 30; survivors 3, 8, 12, 14
     - 26 of 30; survivors 3, 8, 12, 14
     - 18 of 20; survivors 109, 111
     - 98.78%, 97.41%

In both runs mutant 17 was proved equivalent and 13 set aside over all
modules, and 106 and 107 set aside in control logic (with 95 in every
revision but A2). Mutant 8's proof finished on A in run 49 and on A2 in
run 47 and in no other sign-off of either run; A2 now meets its bar with 8
as a survivor, as every other revision does. The new case reaches no line
or branch that the other cases missed, so coverage did not move.
