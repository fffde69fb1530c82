Run 48: the bank crossing case against A2's mutant draw
=======================================================

The program run gained the case ``tb_crossings`` (verification, "Bank
crossings"), and A2's patched copy was written again with it by ``make
a2-source``. Sign-off's bench, coverage and mutant draw then ran on A2's
copy alone, in the working checkout with the content of commit 0b3aa80:

.. code-block:: text

   signoff run signoff/jambolan_vld_a2.toml --only design,bench,coverage,mutants
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 338 s
   note: survivor 3 (all): ... u_bitstream.d_bs_op[3] stuck at 0 in 'd_bs_op != BS_NONE' ...
   note: survivor 8 (all): ... u_lsu.m_select1 is never reset
   note: survivor 12 (all): ... clk inverted at pin CLK of u_regfile.g_entry[21].g_used.u_gate.u_gate
   note: survivor 14 (all): ... u_packet.u_write_pointer_sync.first_stage is never reset

``mutants/mutants.csv`` gives mutant 29 (``'~next_pc[9]' inverted in
'~next_pc[9] | ~f2_pc[9]'``, in ``u_fetch.bank_read``) caught by
``test=program,seed=8``. Mutant 8's proof did not finish in this run, so
it counts as a survivor, and the draw still caught 26 of 30.

.. list-table::
   :header-rows: 1

   * - A2's draw
     - Run 47 (release 1.5)
     - Run 48
   * - over all modules
     - 26 of 30; survivors 3, 12, 14, 29; 8 and 17 proved, 13 set aside
     - 26 of 30; survivors 3, 8, 12, 14; 17 proved, 13 set aside
   * - in control logic
     - 17 of 20; survivors 95, 109, 111; 106, 107 set aside
     - 17 of 20; survivors 95, 109, 111; 106, 107 set aside
   * - lines, branches
     - 98.78%, 97.41%
     - 98.78%, 97.41%

The crossing check (``make a2-check-crossings``) passed: each crossing
alone passed on A2's copy and failed on the copy with mutant 29's change
at the header port, the loop-back at header word 469 (0x1040 for 0x1501)
and the wrap at word 470 (0x1511 for 0x1000). Its self-test failed the
check, as it must, on the copy with bank 0's enable stuck at 1 (``loopback
on the mutant passed``). ``make check-crossings-case`` found the committed
files equal to the generator's.

Mutant 95 (bank 0's enable stuck at 1) still survives in control logic. It
changes only the power, which no bench run can see; the bank enable check
catches it. Whole sign-offs of every revision with the case ran in the
release run that follows.
