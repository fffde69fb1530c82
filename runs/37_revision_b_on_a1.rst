Run 37: revision B on revision A1
=================================

Revision B's ECO now starts from A1's routed database (``B_START`` in
``flow/eco_b.mk``) and reads A1's sign-off parasitics, each corner's file
into its own scenes, with the constraints read again on the extracted
trees (run 34). Its ``[frozen]`` start is A1's DEF, and its design is A1's
patched copy, so ``equiv`` and ``rtl`` compare it with the patched RTL.
``make signoff-b SIGNOFF_FLAGS=--record`` on commit b7ff9e5 signed it off in
21 minutes and wrote its figures:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: rebuilt, levels, faults, record

Under B's constraints (60 ps of hold uncertainty, 1.0 ns transition),
A1 had 17 transition and load violations and its worst hold was +0.067 ns
(func, fast) in the ECO's timing. Transition repair placed 43 buffers and
hold repair 9, for 16 ends that met hold by less than the coupling and
variation allowance; no end was short of hold. 52 cells added, none
resized or moved (0.150% of 34,668 instances, limit 4%). The incremental
global route left no congested gcell edge and the detailed router ended
clean. The cell list is ``eco/revision_b_cells.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - B of 1.1 (run 31, on A)
     - A1 (run 36)
     - B (on A1)
   * - Setup, func, slow (ns)
     - +0.668
     - +0.727
     - +0.727
   * - Hold, func, fast / slow (ns)
     - +0.039 / not recorded
     - +0.087 / +0.212 (40 ps)
     - +0.070 / +0.192 (60 ps)
   * - Hold, shift, fast (ns)
     - +0.086
     - +0.104
     - +0.091
   * - Cells added, resized, moved
     - 61, 0, 0
     - 0, 0, 0
     - 52, 0, 0 (130 nets rerouted)
   * - Cell area (um2), hold buffers
     - 558,645, 0.72%
     - 568,078, 0.66%
     - 568,528, 0.67%
   * - Power at the workload (mW)
     - 34.33
     - 34.49
     - 34.49
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The ECO's own equivalence check found B's routed netlist equivalent to
A1's patched RTL, the power grid equals A1's (``make check-grid-b``), and
``make mask-diff-b`` lists Activ, pSD, GatPoly, Cont, Metal1 to Metal5 and
Via1 to Via4 as changed against A1. B's register skew is A1's (0.223 ns,
``clk_core``), and its crossing bounds are A's but the reset bound,
+6.258 ns against +6.301.

In release 1.1 the ECO read A's slow sign-off parasitics into every scene
and judged fast-corner hold up to 71 ps high (run 34); it needed 15 hold
buffers there. With each corner's own parasitics it sees B's hold as
sign-off does: +0.072 ns (func, fast) in the ECO's closing timing against
sign-off's +0.070.
