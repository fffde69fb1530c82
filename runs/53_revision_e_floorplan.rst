Run 53: revision E's floorplan and trial
========================================

Revision E was synthesized at 8.474 ns from its patched copy (``make
e-synth``) and laid out with revision A's stage scripts in ``build/e``.
Synthesis gave 28,462 cells with 4,621 registers, 0.09 ns estimated to
spare. Each floorplan was placed in a folder of its own with E's settings
(``make e-study-NAME``, in ``build/e_study/NAME``) and judged by the global
route of the placed, scan-inserted netlist, not by a route of macros and
pins alone. Figures are the layout tool's own, at the slow corner in
``func``. At placement the clocks are ideal with the planned leads as
latency (0.88 ns on the program banks, 0.4 ns on the other macros) and only
transition and load are repaired, so the path slacks come before any timing
repair.

Floorplans
----------

The wire demand across a cut is the number of global-route segments that
cross it on the layers running across it, against the tracks along it less
the router's adjustment (``flow/route_demand.py``, in each folder's
``flow/study/demand.rpt``). E's passage is cut at x 820.8 um from y 752.30
to 1,020.78 um, between program bank 0's north-east corner and coefficient
bank 0's south-west corner. A's window is cut at x 763.2 um from y 598.50 to
922.50 um, on A's own placed layout (``make e-study-a``, in
``build/e_study/a``).

.. list-table::
   :header-rows: 1

   * - Floorplan (``make e-study-NAME``)
     - Congested edges
     - Passage (window in A): demand of capacity
     - Gcells at 85% or more
     - Redirect at placement (ns)
     - Window loop at placement (ns)
   * - 1, the plan, as taken (``plan``)
     - 1
     - 500 of 1,183 (42.3%)
     - 372
     - -0.898
     - +0.479
   * - 1 without the thinned corner (``plan-open``)
     - 4
     - 468 of 1,183 (39.6%)
     - 529
     - -0.570
     - -0.061
   * - 2, banks side by side on the south edge (``south``)
     - 0
     - 390 of 1,183 (33.0%)
     - 30
     - -0.003
     - +0.446
   * - A, placed (``make e-study-a``)
     - 0
     - 1,016 of 1,427 (71.2%)
     - 80
     - 
     - 

The rows are at E's density of 0.57 with the banks' planned lead of
0.88 ns. The first study, at 0.58 with a planned lead of 0.8 ns and the
parameter memory flush with the east edge, ranked the floorplans alike:
floorplan 1 left 2 congested edges, 40.0% across the passage, 511 crowded
gcells and a redirect of -0.505 ns, floorplan 2 none, 31.3%, 53 and
+0.249 ns.

In floorplan 1 the program banks face each other across the fetch channel
in the west column, as planned. In floorplan 2 both banks stand on the
south edge with their pins north, the clock and test pins between them,
the nonzero-count memory above bank 0 (y 416.84, pins north) and the
parameter memory above it (y 617.18, pins south). The maps of wire demand
are ``doc/jambolan_vld_e_route_plan.png``,
``doc/jambolan_vld_e_route_south.png`` and
``doc/jambolan_vld_a_route.png`` (``make e-study-pictures``): gcells at 50,
70, 85 and 100% of their wire capacity from pale yellow to dark red, the
congested edges in black and the cuts in blue.

Floorplan 2 routes more easily and times better at placement, but it
breaks A's spare rule. The rows between the two banks are 53.6 um long
once the halos are taken off, and a spare group is 65.76 um, so no group
fits there. The nearest rows that take one lie above the banks, 340 um
from the south edge, so the rows between the banks' south ends cannot come
within 200 um of a group (``flow/spares.tcl`` stops there at A's reach,
and the study placed floorplan 2 with a reach of 400 um). Floorplan 1 keeps
A's spare rule and was taken. Its passage carries 42% of its wire capacity
at placement, against 71% in A's window, and the crowding lies in the core
east of bank 0, not in the passage.

Placement and routing
---------------------

The plan's parameter memory, flush with the east edge at x 1,225.92, halved
a gcell column of the global router (7.2 um), and the route after the tree
read the edge beside its north-west corner one track over, with a capacity
of 3. It now stands at x 1,224.00, 1.92 um short of the edge. At density
0.58 the route after the tree then still left one or two edges west of
that corner (Metal2, 1 track over with free tracks), where every wire from
the memory's pins in the load/store channel turns north to the core. A
second box of thinner cells there (x 1,124 or 1,164 to 1,224) took away the
spare group that covers the south rows of the column gap, and the spare
planner stopped, and a box along bank 0's whole east edge left 11 edges. At
0.57 one to three edges are left at bank 0's north-east corner, each one
track over the adjusted capacity with free tracks, and detailed routing
ended with 0 violations and 0 antenna violations. A second box at that
corner (x 784.48 to 884.48, y 702.30 to 802.30, ``make e-trial-corner
E_TRIAL_TARGETS=route``) left none on the first global route but two after
its repair, west of the parameter memory and in the core. E passes up to
four such edges to detailed routing (``E_MAX_CONGESTED_EDGES``), whose
violations are then the check.

Clock tree
----------

D's tree was built for 0.15 ns of register skew and ended at 0.208 ns,
because the repairs behind the tree moved its cells and the clock nets went
round the macros where the placement estimate ran straight. E's tree
differs from A's in four ways:

- The tree builder's own skew limit is 0.05 ns (C's).
- Each program bank's clock pin gets a branch of its own, a
  ``sg13g2_buf_16`` beside a net of the tree outside every clock gate,
  chosen among the twelve nets nearest the pin for the register spread it
  leaves and then for the lead (``SRAM_OWN_BRANCH``). Hung on the tree
  directly, the banks took their nets' other loads 0.1 ns later.
- Once the leaves are evened out (C's rule), the tree is legalized and its
  cells are fixed (FIRM, ``CTS_FIX_TREE``), so that no later legalization
  moves them.
- At routing, the leaves are evened out again by resizing on the global
  route's parasitics, which see the clock nets' detours, before the repair
  on the global route and detailed routing (``ROUTE_LEAF_ROUNDS``). The
  resized cells may move in the legalization that follows and are then
  fixed again.

The register skew is the project's report (``flow/handoff_timing.tcl``) on
each step's own parasitics: the placement estimate after the tree, the
global route after its repair, the routing stage's extraction and the ECO
stage's (``make e-skew-stages``, in ``build/e/backend/skew``).

.. list-table::
   :header-rows: 1

   * - Trial (``build/e_study``)
     - After the tree (ns)
     - Global route (ns)
     - Routed (ns)
     - Setup, routed (ns)
   * - tree limit 0.15 ns, banks hung on the tree (C's taps)
     - 0.22 (leaves, placement estimate)
     - 
     - 
     - +0.714 after the tree
   * - t1: own bank branches, tree fixed, limit 0.15 ns
     - 0.16 (leaves)
     - 0.131 (leaves)
     - 42 routing violations
     - 
   * - t2: the same, limit 0.05 ns, density 0.58
     - 0.082
     - 0.092
     - 0.095
     - +0.554
   * - t3: the same at density 0.56
     - 0.109
     - 0.157
     - 0.120
     - +0.472
   * - t5: density 0.57, branches chosen for the spread (E's settings)
     - 0.110
     - 0.084
     - 0.115
     - +0.484

In t1 the leaves were resized on the global route after the last
legalization, so resized cells overlapped their neighbours: 42 routing
violations and an illegal placement. The resizing now comes before the
repair's legalization. With the banks' branches chosen for the lead alone,
E's first full run hung both on a net of the seventh level and left the
leaves 0.187 ns apart before the evening (0.146 after). The layout tool's
own tree repair counted the banks' 0.8 ns taps as skew (0.89 ns) and gave
up its round, so it is not used.

Program banks
-------------

Each bank's read data go straight from ``A_DOUT`` to the enable gate of its
capture register (``u_fetch.d_bank0``, ``u_fetch.d_bank1``), as in C: the
128 read-data nets have one load each, no buffer, and every capture
register stands within 39 um of its pin. The nets are held whole from
placement on (``KEEP_MACRO_NETS``), so no repair can buffer them. Both
banks' address pins are driven from the fetch channel between them.

The banks' clock pins hang on ``clknet_5_3_0_clk_core`` through their own
``sg13g2_buf_16``, 0.865 and 0.856 ns ahead of the capture registers at the
tree stage (aim 0.88 ns, window 0.80 to 0.95 ns). The lead that the paths
see is smaller, because 5% OCV acts on the part of the clock path that the
bank and its capture registers do not share. With the aim at 0.8 ns (t2,
routed) the reads had +0.752 and +0.750 ns with 0.722 and 0.717 ns seen,
and the redirect +0.905 and +0.911 ns. Each 0.1 ns of lead moves about
0.1 ns from the redirect to the read, so the aim went up to 0.88 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Read, bank 0 / 1 (ns)
     - Lead seen by the read (ns)
     - Redirect into bank 0 / 1 (ns)
   * - placement, ideal clocks, planned lead 0.88 ns (``make e-groups-place``)
     - +0.949 / +0.950
     - 0.880 / 0.880
     - -0.898 / -0.898
   * - after the ECO stage, its extraction (``make e-groups-eco``)
     - +0.809 / +0.783
     - 0.739 / 0.733
     - +1.017 / +1.039
   * - sign-off's parasitics (``--only slack,electrical,clocks``)
     - +0.804 / +0.776
     - 0.733 / 0.725
     - +1.081 / +1.108

At placement the worst redirect starts at ``u_coef_asm.cur_q`` and reaches
both banks' ``A_ADDR[7]`` through 29 cells, two of them single-drive
inverters that take 1.11 and 0.99 ns on long wires; the repair behind the
tree closed it. After routing the worst redirect starts at
``u_fetch.d_bank0[58]``. No RTL change was asked for, because no path
failed after repair.

Timing before detailed routing
------------------------------

With scan, the clock gates, 5% OCV and 0.25 ns of uncertainty at the slow
corner, the worst setup slack in ``func`` was -0.898 ns on the placed
netlist (ideal clocks with the planned leads, before any timing repair),
+0.736 ns after the tree and its repair (``cts/reports/timing.rpt``) and
+0.507 ns on the global route after its repair
(``route/reports/timing_global_route.rpt``), so timing was within 5% of
the period (0.424 ns) before detailed routing was started. The placed
figure itself is not: the placement stage repairs only transition and
load, and its worst path is the redirect described below.

Power
-----

The first placed netlist's power at the workload, by the layout tool at the
typical corner with the activity of sign-off's gate-level run of the same
netlist (``build/signoff/e_power_placed/activity``), placement-estimated
wires and ideal clocks, is 22.2 mW, against E's 33.0 mW. The memories take
13.6 mW of it (``build/e_study/power/placed_estimate.log``); sign-off's
own power check needs a routed layout. On the routed layout sign-off gives
31.96 mW, of which the memories take 13.56 mW and the clock network 6.04 mW,
so the estimate without a tree and routed wires was 9.8 mW short. The
static IR drop is 0.067%.

Result
------

``make e-eco`` from E's first synthesis. The layout tool's figures are on
its own extraction; sign-off's are from ``signoff run
signoff/jambolan_vld_e.toml --only slack,electrical,clocks`` and ``--only
power,ir``, which passed (``build/signoff/e_slack``,
``build/signoff/e_power``). The first power run stopped because each
bank's branch buffer had its net's name, which the gate-level reader
refused and which the timer read as a pin in the parasitics; the net is now
``sram_clock_N`` and the buffer ``sram_branch_N``.

.. code-block:: text

   u_fetch.u_bank0.g_1024x64.u_macro/A_CLK has a branch of its own from clknet_5_3_0_clk_core, 0.865 ns ahead
   u_fetch.u_bank1.g_1024x64.u_macro/A_CLK has a branch of its own from clknet_5_3_0_clk_core, 0.856 ns ahead
   clock tree cells fixed in place: 1162
   register leaves with the tree fixed: mean 1.985, from 1.941 to 2.057 (0.115)
   global routing left 3 congested gcell edges
   register leaves: 36 branch cells resized, spread now 0.084
   global routing after repair left 3 congested gcell edges
   detailed route violations: 0
   antenna violations: 0
   PASS  electrical   19 of 19 items passed, 49 s
   PASS  slack        39 of 39 items passed, 49 s
   PASS  clocks       16 of 16 items passed, 103 s
   figures: period_ns=8.474 setup_slack_ns=0.66872 hold_slack_ns=0.090081
   PASS  power        4 of 4 items passed, 194 s
   figures: power_mw=31.96

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Utilization (floorplan check)
     - 53.0%
     - 51 to 55%
   * - Setup, func, slow: layout tool after the ECO stage / sign-off
     - +0.599 / +0.669 ns
     - at least 0.42 ns
   * - Hold, func, fast: layout tool / sign-off
     - +0.092 / +0.090 ns
     - positive
   * - Power at the workload, sign-off
     - 31.96 mW
     - at most 33.0 mW
   * - Static IR drop, sign-off
     - 0.067%
     - at most 3%
   * - Register skew of ``clk_core``: tree, global route, routed, ECO
     - 0.111, 0.104, 0.134, 0.126 ns
     - 
   * - Register skew on sign-off's parasitics (project's report)
     - 0.127 ns
     - at most 0.15 ns
   * - Cells as placed, spares left out (``flow/cell_classes.py``)
     - 34,401
     - at most 35,000
   * - Spare groups, farthest point
     - 52 groups, 193.5 um
     - 200 um
   * - Routing violations, antenna violations
     - 0, 0
     - 0

The ECO stage resized 8 cells, 4 of them on the register leaves' branches,
added 4 and moved 2. The final database is ``build/e/backend/eco``.

Not done
--------

- The route after the tree leaves up to three gcell edges one track over
  the adjusted capacity at bank 0's north-east corner; detailed routing
  found the tracks each time, and E passes up to four such edges.
- Floorplan 2 was not taken through the tree and routing.
- The whole sign-off (DRC, LVS, bench, mutants and the rest) is not run
  here, and ``register_skew.rpt`` of the views needs its parasitics.
- Power has 1.04 mW of margin against 33.0 mW.
