Run 36: revision A1, the truncation flag in metal
=================================================

Revision A1 is made on revision A's routed database of run 35 by ``make
signoff-a1``: ``flow/eco_a1.tcl`` applies ``eco/a1/change_list.txt``
(written by ``flow/eco_a1_plan.tcl`` and committed), routes the changed
nets again with incremental global and detailed routing, and stops on any
cell added, removed, resized or moved. The reference of its equivalence is
the patched RTL (``eco/a1/rtl.patch``) synthesized as A's was.

The change
----------

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (group)
     - Nets of revision A tapped
   * - the flag register, ``flag <= INV(A21OI(flag, ~reply, NAND2(NOR2(underflow, pk_force_end), cut_n)))``
     - scan flip-flop, NOR2, NAND2, AND-OR, two inverters (7)
     - the window's underflow (``_17540_``, 61 um), ``pk_force_end``, the
       reply (``_07421_``, through a spare inverter)
   * - the cut of a slice the program has left, ``cut_n = NAND2(INV(~cut_off), discard)``,
       and the bitstream error flag's new input ``NAND2(INV(error_next), cut_n)``
     - two inverters, two NAND2 (30)
     - ``~cut_off`` (``_05962_``), ``discard``, the error flag's old next
       state (``_23989_``)
   * - the flag's fanout
     - ``sg13g2_buf_4`` (12)
     - none
   * - bit 26 of each header-queue entry, ``MUX2(S = ~hdr_here, A0 = old bit 26 input, A1 = flag)``
     - eight MUX2 (12, 40, 32), 76 to 190 um from their entries
     - each entry's bit 26 input and its bit 32 input (``~hdr_here``)
   * - scan
     - the flag register joins chain 1
     - between ``u_bitstream.win_q[24]`` and ``win_q[25]``, one clock leaf

19 spares, 51 nets routed again (the tapped nets, the new ones and the
spares' tie nets that lost a pin). Chains after A1: 109, 637, 636, 636,
636, 636, 636 and 637 flip-flops; ``make check-scan-a1`` shifts every one.
Every tapped net stays within the fanout limit of 8.

What failed on the way
----------------------

- The first RTL patch set only the flag on the two events. A1's new bench
  (verification, "Truncation flag of revision A1") then failed reply 9:
  a configuration packet that cuts a slice the program has already left
  with ``sync`` set neither flag, which the specification's "Ordering of
  packets" requires for the bitstream error flag. Revision A has the same
  fault. The patch and the change list now set both flags there (four
  more spares), and all twelve runs pass.
- The first sign-off of A1 failed ``electrical``: ``fail fanout/func/slow_1p08V_125C:
  1 pins over; worst _45566_/Y 9 (at most 8)``. The flag's hold gate had
  joined ``~reply``, which already drove eight gates. The plan now checks
  every tapped net against the limit, and takes the reply ahead of that
  net's inverter through a spare one.

Results
-------

@A1_RESULTS@
