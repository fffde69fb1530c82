Run 51: the steppings B1, C1 and D1 signed off
==============================================

With the change lists of commit e63e228 (run 50), ``make signoff-b1``,
``signoff-c1`` and ``signoff-d1`` ran one after the other with
``SIGNOFF_FLAGS=--record``, in the working checkout with B's, C's and D's
layouts as released. Each ran the planning script against its committed
list, the ECO, the GDS, the cell report, the equivalence proof to A2's
patched RTL, the grid, scan, spare, mask and layout checks, then
``signoff run``, which wrote the stepping's figures to
``runs/signoff.csv``. B1's self-test of the planning script ran first
(run 50).

.. code-block:: text

   SIGNOFF PASS jambolan_vld-b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS jambolan_vld-c1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS jambolan_vld-d1: 31 passed; not applicable: levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s        (each)
   PASS  frozen       9 of 9 items passed             (each)

C1's and D1's own register skew checks then failed as C's and D's do,
0.155 ns and 0.208 ns against 0.15 ns, and the skew items were added to
``signoff/pending`` with their causes (commit e20fcf0); ``make
c1-check-skew`` and ``d1-check-skew`` pass with them listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - B / B1
     - C / C1
     - D / D1
   * - setup, slow, func (ns)
     - +0.727 / +0.727
     - +0.314 / +0.301
     - +0.546 / +0.546
   * - hold, fast, func / shift (ns)
     - +0.070, +0.091 / same
     - +0.067, +0.103 / +0.066, +0.103
     - +0.079, +0.094 / same
   * - power at the workload (mW)
     - 34.49 / 27.58
     - 38.76 / 31.17
     - 34.93 / 28.06
   * - program bank 0 / 1 (mW)
     - 7.810, 7.815 / 2.493, 6.335
     - 8.558, 8.561 / 2.731, 6.938
     - 7.809, 7.814 / 2.493, 6.334
   * - other macros (mW)
     - nonzero counts 0.777, coefficient banks 0.450 each, parameters
       0.169, FIFO 0.044; unchanged
     - 0.852, 0.493 and 0.494, 0.186, 0.050; unchanged
     - 0.777, 0.450 and 0.451, 0.169, 0.044; unchanged
   * - ``A_MEN`` high, bank 0 / 1, share of the workload's time
     - 96.3%, 96.3% / 30.3%, 78.0%
     - 95.9%, 95.9% / 30.2%, 77.6%
     - 96.3%, 96.3% / 30.3%, 78.0%
   * - nets routed again by the change
     - 40
     - 44
     - 46
   * - static IR drop
     - 0.071% / 0.071%
     - 0.076% / 0.076%
     - 0.064% / 0.064%
   * - ``clk_core`` register skew (ns)
     - 0.223 / 0.223
     - 0.154 / 0.155
     - 0.208 / 0.208

The power figures are sign-off's at the workload's activity, and the
macros' share is read from its report by instance
(``power/instances.tsv``). The enable's share of time is that of sign-off's
activity file (``activity/activity.tcl``), taken on each final netlist at
the workload. Before the change each bank's ``A_MEN`` is high whenever
the core runs (96.3% of the workload; C 95.9%).

``A_MEN`` on each stepping's sign-off parasitics, each corner in a session
of its own (``make views``, ``build/*/views/bank_enable_pins.rpt``), in
mode func; in mode shift ``scan_en`` holds both enables low and no path
reaches them:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Transition slow / fast (ns), limit 0.595 / 0.38
   * - B1 bank 0
     - +2.663 / +6.217
     - +2.141 / +0.706
     - 0.210 / 0.076
   * - B1 bank 1
     - +3.271 / +6.360
     - +1.936 / +0.725
     - 0.115 / 0.048
   * - C1 bank 0
     - +1.699 / +5.247
     - +2.016 / +0.716
     - 0.166 / 0.063
   * - C1 bank 1
     - +2.091 / +5.438
     - +1.262 / +0.393
     - 0.092 / 0.036
   * - D1 bank 0
     - +1.778 / +5.652
     - +2.093 / +0.875
     - 0.240 / 0.112
   * - D1 bank 1
     - +1.120 / +5.408
     - +2.319 / +1.002
     - 0.158 / 0.069

Own checks, each passed: no cell added, removed, resized or moved
(34,720, 34,881 and 34,341 instances in base and stepping); the grid's
special wiring equal to the base's; the mask comparison against the base
with only Metal2 to Metal5 and Via1 to Via4 changed; the routed netlist
equivalent to A2's patched RTL; the scan shift through every chain with
every SRAM enable low; the spare check, 9 of 9 rules with the used spares
exempt, every group keeping spares and the reach 195.9 um (B1, C1) and
192.6 um (D1) against 200 um; hold buffers 0.67%, 0.66% and 0.56% of cell
area; no TopMetal2; 536 SRAM inputs meeting hold at the fast corner with
60 ps of uncertainty, none missing; each LEF equal to its base's but for
antenna areas. The clock-pin slew check found no clock-path limit in B's,
C's or D's constraints and reported N/A, as for their bases.

Sign-off's mutant draw on A2's copy, for each stepping: 26 of 30 over all
modules, survivors 3, 8, 12 and 14, mutant 17 proved equivalent and 13 set
aside, mutant 29 caught by ``test=program,seed=8``; 17 of 20 in control
logic, survivors 95, 109 and 111, with 106 and 107 set aside. Coverage is
98.78% of lines and 97.41% of branches.
