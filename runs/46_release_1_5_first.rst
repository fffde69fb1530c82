Run 46: first release run of 1.5, stopped at A2's mutant bar
=============================================================

``make release`` ran on a clean clone of commit 4c741f9 with an empty
``build/``. ``make check-base`` passed, revisions A and A1 were signed off
under the release bars, and revision A2's own checks all passed before its
sign-off failed one check:

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS jambolan_vld-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL jambolan_vld-a2 (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   exit 2 after 2120 s

The mutants over all modules were 25 of 30 against a bar of 26. The
survivors were 3, 12 and 14, as in A1, 29 on A2's new logic, and 8,
whose proof of equivalence (``u_lsu.m_select1`` without reset) ran out of
the CPU time that sign-off gives it. Both whole sign-offs of run 45
proved mutant 8 and passed with 26 of 30; the partial run of run 45 failed
as this one did. The bar in control logic passed with 17 of 20 (survivors
95, 109 and 111).

``make signoff`` stopped at the first revision that failed, so B, C and D
were not judged and no views were written. The ``signoff`` and
``release`` targets now run every revision and step and fail at the end
if any failed, so that one run judges all six. Run 47 repeats the release
with that change.
