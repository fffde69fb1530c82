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

``make signoff-a1`` passed every check of ``jambolan_vld-a1`` but
``record``, which found no row for the new configuration in
``runs/signoff.csv``; a run with ``--record`` of the checks that give the
recorded figures wrote them (``build/signoff/a1_record``). The release run
(run 38) signs A1 off whole under the release bars.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   SIGNOFF FAIL jambolan_vld-a1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   error run: runs/signoff.csv has no row for jambolan_vld-a1: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - A (run 35)
     - A1
   * - Setup, func, slow (ns)
     - +0.727
     - +0.727
   * - Hold, func, fast / slow (ns)
     - +0.087 / +0.212
     - +0.087 / +0.212
   * - Hold, shift, fast / slow (ns)
     - +0.104 / +0.336
     - +0.104 / +0.336
   * - Worst setup path through the window's underflow net
       (``make window-loop``, each with its own sign-off parasitics)
     - +1.538 (``u_decode.w_result[63]`` to ``u_bitstream.lb_q[4]``)
     - +1.413 (``u_lsu.w_select0[0]`` to ``u_bitstream.lb_q[4]``)
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0; 56 nets rerouted (sign-off's count)
   * - Mask layers changed against A (``make mask-diff-a1``)
     - 
     - Metal2 to Metal5, Via1 to Via4
   * - Power at the workload (mW)
     - 34.49
     - 34.49
   * - Register skew, ``clk_core`` (ns, own script, SRAM pins aside)
     - 0.223
     - 0.223 (target 0.15, missed)
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20 (mutant 8's proof cut, run 33)
   * - Coverage, lines and branches
     - 98.78%, 97.18%
     - 98.78%, 97.41%

The worst path of the block stays a program bank's read (+0.727 ns), so
the tap costs the window loop 125 ps of its 1.538 ns through that net and
no slack of the block. Through every net that the change touches, the
layout tool's extraction gives at least +1.282 ns of setup (the reply net
into header-queue entry 7) and +0.224 ns of hold at the fast corner (the
scan hop from ``u_bitstream.win_q[24]`` into the flag register, shift
mode), from ``build/a1/route/reports/change_paths.rpt``.

With coupling scaled and the constraints read again (run 34), the layout
tool's figures on A1 were setup +0.717, hold +0.086 (func fast) and +0.104
(shift fast), against sign-off's +0.727, +0.087 and +0.104: the hold gap
of 1.1 is gone on this layout.

The own checks of ``make signoff-a1`` passed: the ECO report (0 cells
changed, hold buffers 0.66%), the routed netlist's equivalence with the
patched RTL, the power grid against A's, the scan shift through all eight
chains, the spare check with the 19 used spares exempt, the four-state
reset check on the patched RTL, and the mask comparison.

The register skew of ``clk_core`` is A's tree, which a metal-only stepping
keeps, and misses A1's 0.15 ns target (run 35 gives the cause).
