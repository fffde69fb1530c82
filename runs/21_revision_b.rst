Run 21: revision B, an ECO on the routed layout of revision A
==============================================================

Revision B is the automotive stepping. Its aging analysis at 125 C raises the
hold uncertainty from 40 to 60 ps and lowers the transition limit on core
nets from 1.5 to 1.0 ns; hold buffers stay under 8% of the cell area, and the
ECO may add, resize or move at most 4% of the instances. The clock tree,
SRAMs, pins, power grid and RTL are frozen, and revision A's scripts and
database are left as they are.

``make eco-b gds-b eco-b-report eco-b-equivalence`` (``flow/eco_b.mk``) reads
A's routed database ``build/backend/route/jambolan_vld.odb`` with A's sign-off
parasitics and the B constraints (``constraints/func_b.sdc``,
``constraints/shift_b.sdc``: A's SDC, then 60 ps of hold uncertainty and
``set_max_transition 1.0``), repairs transition with a 10% margin and then
hold, places only new and resized cells (every other cell locked), destroys
the wires of the 66 nets whose pins changed, and routes them again
incrementally. It writes ``build/eco_b/jambolan_vld_b.{odb,def,v}`` and
``build/eco_b/gds/jambolan_vld_b.gds``. The sign-off configuration is
``signoff/jambolan_vld_b.toml`` (locked limits of ``jambolan_vld``, a named
``[[timing.clock]]`` entry for 60 ps of hold uncertainty, and a ``[frozen]``
table on A's routed DEF that keeps ports, pins, pin order, outline, clock tree
and logic).

The first ECO (transition margin 5%) failed sign-off on one net:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 168 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer366/A 1.269 ns (at most 1), rebuffer731/A 1.269 ns (at most 1)
           fail slew/shift/slow_1p08V_125C: 7 pins over; worst rebuffer366/A 1.269 ns (at most 1), rebuffer731/A 1.269 ns (at most 1)

That net, ``net920``, is a branch of the ``scan_en`` tree: an ``inv_1`` drives
0.19 pF over 430 um to six loads. Case analysis holds ``scan_en`` constant in
both modes, so the timer gave the net no transition and the repair never saw
it, while sign-off judges it. The run was stopped there. The ECO now checks
and repairs transition with the test inputs free and holds them again for
hold repair; with a 10% margin, as A's routing stage uses, it upsized
``rebuffer920`` to ``inv_2``.

What the ECO changed
--------------------

``build/eco_b/eco_cells.txt`` lists every change (``make eco-b-report``,
``flow/eco_cells.py``, which compares A's and B's routed DEFs):

- 15 cells added: 11 transition buffers (``load_slew12642`` to
  ``load_slew12652``: eleven ``buf_1``, three ``buf_2``, one ``buf_8``) and
  4 hold buffers (``hold12653`` to ``hold12656``, ``buf_1``) behind the
  scan inputs of chains 5 (two), 6 and 7;
- 18 cells resized: 16 up (nine ``rebuffer`` inverters ``inv_1`` to
  ``inv_2``, ``rebuffer920`` among them, ``rebuffer2250`` ``inv_2`` to
  ``inv_4``, ``rebuffer1541`` ``buf_2`` to ``buf_4``, three ``load_slew``
  buffers ``buf_1`` to ``buf_2``, ``_29532_`` and ``_37283_``) and 2 down
  (``rebuffer11267`` ``buf_8`` to ``buf_1``, ``_30428_`` ``nor2b_2`` to
  ``nor2b_1``);
- no cell moved or removed.

.. code-block:: text

   instances: 38238 in the start, 38253 in the final layout (fill and tap cells not counted)
   changed: 15 added, 18 resized, 0 moved, 0 removed; 33 = 0.086 % of the start (limit 4 %)
   hold buffers: 199, 2781.5 um2 of 592682.8 um2 cell area (0.47 %, limit 8 %)
   PASS

The script fails outside its limits: on a copy of B's DEF with every
twentieth cell moved by one site it stopped with ``FAIL: the ECO changes
5.045 % of the instances`` (exit 1).

Global route left no congestion, detailed route ended with 0 violations and
check_antennas with 0, and the placement and supplies checked clean. The
equivalence job of ``make eco-b-equivalence`` on ``jambolan_vld_b.v`` gave
``Verdict: EQUIVALENT``.

Figures before and after
------------------------

Sign-off figures of A (run 20, A's constraints) and of B (B's constraints),
with A's database timed under the B constraints on A's sign-off parasitics
between them (layout tool, not sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - A, sign-off
     - A under B constraints
     - B, sign-off
   * - Setup, func slow / typical / fast (ns)
     - +0.517 / +2.914 / +3.464
     - +0.517 / not read / +3.409
     - +0.499 / +2.913 / +3.465
   * - Setup, shift slow (ns)
     - +1.963
     - +1.962
     - +1.963
   * - Hold, func fast / slow, shift fast (ns)
     - +0.086 / +0.236 / +0.077
     - +0.079 / +0.216 / +0.047
     - +0.066 / +0.216 / +0.079
   * - Hold uncertainty, transition limit
     - 40 ps, 1.5 ns
     - 60 ps, 1.0 ns
     - 60 ps, 1.0 ns
   * - Pins over the transition or load limit
     - 0
     - 19 (7 on the scan-enable net, up to 1.21 ns)
     - 0
   * - Hold buffers, share of cell area
     - 195, 0.46%
     - 195, 0.46%
     - 199, 0.47%
   * - Cell area (um2)
     - 592,534
     - 592,534
     - 592,683

Sign-off
--------

``signoff run signoff/jambolan_vld_b.toml --out build/signoff/b`` on this
layout passed every check but ``record``, which had no row for the new
configuration:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 165 s
   PASS  frozen       6 of 6 items passed, 162 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  lvs          13 of 13 items passed, 553 s
   PASS  drc          3 of 3 items passed, 1094 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jambolan_vld-b: run once with --record, and commit it
   SIGNOFF FAIL jambolan_vld-b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Run again with ``--record``, as run 20 was for A, it wrote B's 14 figures to
``runs/signoff.csv`` beside A's (A's rows unchanged) and passed in 18
minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 161 s
   PASS  electrical   19 of 19 items passed, 247 s
   PASS  slack        39 of 39 items passed, 247 s
   PASS  lvs          13 of 13 items passed, 560 s
   PASS  drc          3 of 3 items passed, 1064 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: rebuilt, levels, faults, record

Worst paths left
----------------

Revision A (A's sign-off parasitics and constraints):

- setup, func slow: ``u_fetch.d_bank1[59]`` to ``u_bitstream.lb_q[6]``,
  +0.517 ns, a program-bank read into the bitstream line buffer;
- hold, func fast: ``in_data[2]`` to ``u_stream_in.head_data[2]``, +0.099 ns
  in the layout tool (sign-off +0.086 ns), an input port straight into its
  register;
- hold, shift fast: ``scan_in[5]`` to the scan input of
  ``u_regfile.g_entry[6].g_used.value[9]``, +0.067 ns in the layout tool
  (sign-off +0.077 ns).

Revision B (B's sign-off parasitics and constraints):

- setup, func slow: the same bank read, ``u_fetch.d_bank1[59]`` to
  ``u_bitstream.lb_q[6]``, +0.499 ns; it lost 18 ps to the resizing on its
  way;
- hold, func fast: ``in_data[2]`` to ``u_stream_in.head_data[2]``, +0.079 ns
  in the layout tool (sign-off +0.066 ns), 20 ps less than in A, as the
  uncertainty asks;
- hold, shift fast: the same input port path at +0.079 ns; the chain-5 entry
  of A is two hold buffers later and no longer the worst
  (``u_decode.e_register[83]`` to ``u_regfile.g_entry[24].g_used.value[17]``
  follows at +0.109 ns).
