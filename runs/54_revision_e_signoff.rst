Run 54: revision E signed off
=============================

Revision E's final layout from run 53 (``build/e/backend/eco``) was
signed off with ``make signoff-e SIGNOFF_FLAGS=--record`` on the working
checkout at commit 2edbfe1, which ran E's own checks, ``signoff run
signoff/jambolan_vld_e.toml --record`` and the register skew check on
sign-off's parasitics. It took 22 minutes, most of it in ``drc`` (1,231 s).
``record`` wrote E's 14 figures to ``runs/signoff.csv``, and E's routed
database's digest was recorded in ``runs/revision_e.sha256``.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_macroblock=148.3 synth_cells=28455 ... power_mw=31.96 period_ns=8.474 setup_slack_ns=0.66872 hold_slack_ns=0.090081
   SIGNOFF PASS jambolan_vld-e: 30 passed; not applicable: frozen, levels, faults, record
   clk_core register skew 0.127 ns, at most 0.150

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision E
     - Target
   * - Setup, ``func``, slow / typical / fast corner (ns)
     - +0.669 / +2.794 / +3.385
     - at least 0.42 at the slow corner
   * - Setup, ``shift``, slow / typical / fast (ns)
     - +7.441 / +7.868 / +8.090
     - positive
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.225 / +0.137 / +0.090
     - positive with 40 ps
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.332 / +0.191 / +0.108
     - positive with 40 ps
   * - SRAM inputs, fast corner with 60 ps (own check)
     - 538 timed, none missing hold
     - every input
   * - Worst transition, slow corner (ns)
     - 1.322, no pin over its limit
     - 1.5, macro pins at their Liberty limits
   * - Power at the workload (mW)
     - 31.96, of which program bank 0 10.33 and bank 1 1.34
     - at most 33.0
   * - Static IR drop, VDD / VSS
     - 0.066% / 0.067%
     - at most 3%
   * - ``clk_core`` register skew, sign-off parasitics (own check)
     - 0.127 ns
     - at most 0.15 ns
   * - Cells by sign-off, buffers and ties aside / as placed without
       spares (own count, run 53)
     - 26,831 / 34,401
     - 65,000 ceiling / 35,000
   * - Cell area (um2), hold buffers
     - 582,324, 215 hold buffers (0.51% of cell area)
     - hold buffers under 8%
   * - Workload (cycles per macroblock)
     - 148.3
     - at most 479.9
   * - Mutants, all modules / control logic
     - 27 of 30 (3, 12, 14 survive) / 17 of 20 (95, 109, 111 survive)
     - 85% / 70%
   * - Coverage, lines / branches
     - 98.78% / 97.41%
     - 

The program banks' paths on sign-off's parasitics (``make
e-groups-signoff``, ``build/e/backend/views/path_groups.rpt``):

.. code-block:: text

   read u_fetch.u_bank0            0.804   0.733   7.685  u_fetch.u_bank0.g_1024x64.u_macro/A_CLK -> u_fetch.d_bank0[0]$_DFFE_PP0P_/D
   read u_fetch.u_bank1            0.776   0.725   7.694  u_fetch.u_bank1.g_1024x64.u_macro/A_CLK -> u_fetch.d_bank1[1]$_DFFE_PP0P_/D
   redirect into u_bank0 address   1.081       -       -  u_fetch.d_bank0[58]$_DFFE_PP0P_/Q -> u_fetch.u_bank0.g_1024x64.u_macro/A_ADDR[4]
   redirect into u_bank1 address   1.108       -       -  u_fetch.d_bank0[58]$_DFFE_PP0P_/Q -> u_fetch.u_bank1.g_1024x64.u_macro/A_ADDR[4]
   worst overall                   0.669       -       -  u_fetch.d_pc[10]$_DFFE_PP0P_/Q -> u_bitstream.lb_q[0]$_DFF_PP0_/D

The whole program lies in bank 0, so bank 0 reads in every running cycle
and takes 10.33 mW, and bank 1 reads only while the bundle in E may
redirect. E's own checks before the sign-off passed: spares (9 rules, 52
groups, farthest point 193.5 um), the scan shift through all eight chains
with every SRAM enable low, the four-state reset check, the
FIFO-to-register latency check, the equivalence of the routed netlist
with E's patched RTL and of the final netlist with the routed one, the
TopMetal2 check (no shapes) and the hold-buffer area.

The margins are thin in two places: power is 1.04 mW under its goal and
the register skew 23 ps under its target. The worst setup path runs from
``d_pc[10]``, the bank select of decode, into the bitstream unit's
look-ahead register. Survivor 95 holds bank 0's enable high
and changes power alone, so no bench run can see it; the bank enable
check's own mutant catches it.
