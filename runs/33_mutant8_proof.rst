Run 33: the proof of mutant 8
=============================

Mutant 8 of the sign-off draw removes the reset of ``m_select1`` in the
load/store unit (``rtl/jvld_lsu.sv``, line 106). It changes no output, and
the sign-off replaces it when its proof finishes. On the same RTL and
testbench the proof finished for revision A in run 31 and for revision B in
run 32, and did not finish for B in run 31 or for A in run 32. The mutants
figure of either revision therefore moves between 27 and 26 of 30 from one
run to the next.

How a survivor is tried
-----------------------

Once every testbench run has passed on a mutant, the sign-off asks a model
checker (ABC's ``pdr``) whether the mutant's difference dies before it
reaches an output. It asks first within the registers one step from the
mutant and then within all registers, and it stops after two undecided
answers. A mutant that dies is asked once more without the assumptions on
the SRAM macros and scan. Last comes a bounded equivalence proof
(``dprove`` with 500 conflicts). Every call runs under a CPU-time limit
that the sign-off sets itself:

.. list-table::
   :header-rows: 1

   * - Call
     - CPU limit
   * - difference model (``spread8.log``)
     - 21 s, which is 8 s plus 1 s per million characters of the 13.3 MB
       model
   * - equivalence proof (``proof8.log``)
     - 20 s, and 500 conflicts

The configuration's ``patience`` multiplies only the wall-clock time-out
of each tool call, 60 minutes by default, which these calls never reach.

What the logs show
------------------

In run 32's A the testbench runs of mutant 8 ended at 07:03:53. The first
ask was stopped at its limit at 07:04:15 without a line in its log,
because the killed process lost its buffered output. The ask over all
registers was stopped in frame 2, and the equivalence proof after its
conflict limit:

.. code-block:: text

   spread8.log
     2 : 0 263 176                                                          13   382     12.93 sec
   proof8.log
   No output failed in 0 frames.  Time =     0.04 sec
   Reached local conflict limit (500).

In run 32's B the first ask proved the mutant within its limit, 18.2 s
after it started, and the ask without assumptions followed:

.. code-block:: text

   spread8.log
   Invariant F[6] : 130 clauses with 0 flops (out of 2598) (cex = 0, ave = 66.09)
   Property proved.  Time =    15.09 sec
   spread8_strict.log
   Invariant F[4] : 120 clauses with 0 flops (out of 2598) (cex = 0, ave = 35.41)
   Property proved.  Time =     6.61 sec

B then drew mutant 32 in its place, which ``test=program,seed=8`` caught.
Run 31's A ended the first ask with the same invariant at 22.08 s on the
checker's own clock, 26.9 s after it started. That clock counts elapsed
time, since the process cannot have used more than its 21 s of CPU time.

Cause
-----

The work is the same in every run. Every finished proof of mutant 8 ends
with the same invariant, and the ask over all registers printed the same
clause counts in run 32 and in this run. What changes is the CPU time that
the same work takes on a machine whose other jobs vary. The model of the
first ask was kept from this run and repeated eight times outside the
sign-off, with the same command under a 300 s limit:

.. list-table::
   :header-rows: 1

   * - Load average at start
     - CPU time (s)
     - Within 21 s
   * - 8 (during the first run here)
     - 26.3
     - no
   * - 6.9 to 10.5
     - 24.4, 23.2, 23.8
     - no
   * - 0.5
     - 23.0
     - no
   * - 0.6 to 1.2
     - 19.2, 18.2, 20.6
     - yes

The proof needs 18 to 26 s of CPU time against a limit of 21 s, so the
outcome depends on the machine at that moment and not on the RTL, the
testbench or the configuration. The ask without assumptions took 11.9 s.
The ask over all registers had not finished after 180 s of CPU time (frame
4), and the equivalence proof had not finished after 120 s with 500 or with
5,000 conflicts. Only the first ask can therefore replace the mutant. The
run that caught mutants 5 and 100 also differs between run 32's A and B,
because the testbench runs are ordered by their measured time, but no
verdict changes with it.

Result
------

The mutants check of revision A was run twice here with ``-j 4``, once as
configured and once from a copy of the configuration with ``patience = 3``:

.. code-block:: text

   signoff run signoff/jambolan_vld.toml --only mutants --out build/signoff/m1 -j 4

.. list-table::
   :header-rows: 1

   * - Run
     - Limits in the logs
     - First ask
     - Mutant 8
     - All draw
     - Check time
   * - 31, A
     - 21 s, 20 s, 500
     - proved
     - equivalent
     - 27 of 30
     - 826 s
   * - 32, A
     - 21 s, 20 s, 500
     - stopped at 21 s
     - survived
     - 26 of 30
     - 554 s
   * - 32, B
     - 21 s, 20 s, 500
     - proved
     - equivalent
     - 27 of 30
     - 595 s
   * - 33, as configured
     - 21 s, 20 s, 500
     - stopped at 21 s
     - survived
     - 26 of 30
     - 482 s
   * - 33, patience 3
     - 21 s, 20 s, 500
     - stopped at 21 s
     - survived
     - 26 of 30
     - 479 s

Runs 31 and 32 were whole sign-offs on all 15 cores, so their check times
are not comparable with these. Both runs here gave the verdicts of run
32's A for every mutant, and the control draw stayed at 17 of 20. With
``patience = 3`` the logs still show ``prlimit --cpu=21`` and ``prlimit
--cpu=20``, so no value of ``patience`` lets the proof finish, and the
configuration is left as it is. The limit belongs to the sign-off, which
the project does not change.

Mutant 8 has been proved equivalent, and its verdict will keep changing
between ``equivalent`` and ``survived`` from run to run. With mutant 8 a
survivor, 26 of 30 is 86.7 % against the bar of 85 %. A revision that loses
this proof has no margin left in the draw over all modules, and one more
survivor there would fail its sign-off.

The other undecided survivors (3, 14, 91, 109 and 111) gave the same
verdict in both of run 32's sign-offs and in this run, and their proofs
were not timed. The machine exposes no instruction counters, so the claim
that every run does the same work rests on the identical invariants and
progress lines, not on a count.
