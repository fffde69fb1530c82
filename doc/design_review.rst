Design review
=============

The plan was reviewed before design work against the requirements alone.
Each row gives a case that failed on the plan as first written, its
severity, the fix now in the specification, and the bench run or script
that covers it. Rows R1 to R11 come from the first review and S1 to S5
from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_core_n`` alone with ``in_valid`` high: the stream side kept
       accepting words for two or three cycles, and a Gray pointer jumping
       to zero could be sampled mid-change
     - serious
     - either port asserts both domains' resets asynchronously; each
       domain releases through its own synchronizer
     - bench run ``test=resets``
   * - R2
     - a core reset in mid-packet let the parser take a payload word for a
       header
     - serious
     - sync code, type and length in every header; resynchronisation after
       reset (see S4)
     - bench run ``test=resync``
   * - R3
     - squashed fetches consumed loop iterations
     - serious
     - speculative and committed loop state; every squash restores
       fetch's copy
     - bench run ``test=program`` (loop cases, with the cycles between
       their header words); core model self-test
   * - R4
     - a slice's last symbols waited for the next packet
     - serious
     - bit-exact packet lengths, an end mark, bits past the end read as
       zero with the error flag, ``mrbsp``
     - bench runs ``test=errors`` and ``test=traffic`` (short tail case)
   * - R5
     - a status reply took the last header-queue entry already promised to
       a bundle past D
     - serious
     - the parser claims through the same count that D reads, and only
       while two entries are free
     - bench run ``test=stall``
   * - R6
     - a write to an out-of-range register reached later bundles through
       the bypass
     - minor
     - decode clears the write enable before the hazard and bypass
       compares
     - bench run ``test=program`` (register case; bypass case, every
       source into every operand; loads to r0 and r26 that hold no later
       bundle, by cycle count)
   * - R7
     - the window hold counted neither the merging word nor E's bits
     - serious
     - same-cycle merge and a registered lower bound of the next cycle's
       bits
     - bench run ``test=program`` (latency and window cases); ``test=workload``;
       ``make check-latency``
   * - R8
     - configuration and status packets overtook the bitstream ahead of
       them
     - serious
     - they take effect only while the core is halted or in ``sync``
     - bench run ``test=traffic``
   * - R9
     - the first floorplan left one 104 um corridor for the core
     - serious
     - the pocket beside the keep-out holds only the FIFO; the program
       banks sit in the south-west corner
     - ``make floorplan-route`` (0 overflow with macros and pins alone); ``make check-floorplan``
   * - R10
     - SRAM address margin and input hold were misstated
     - minor
     - budgets restated in the specification's "Memory timing budgets"
     - placed timing on the program banks' ``A_ADDR`` and ``A_MEN`` (layout run 03)
   * - R11
     - revision B's hold uncertainty would take half of its 4% of
       instances for SRAM inputs
     - minor
     - revision A repairs SRAM input hold to 60 ps
     - ``make checks``: SRAM input hold at 60 ps, 0 of 536 inputs short (layout runs 04 and 15)
   * - S1
     - idr_pic_id of 65,535 and long HRD fields need Exp-Golomb codes of
       33 to 63 bits, which ``ue`` cannot take
     - serious
     - ``clz`` and ``getbr`` read long codes in two steps; the program
       uses them for such fields
     - bench run ``test=traffic`` (corner case with idr_pic_id 65,535)
   * - S2
     - a status request between two packets of one slice deadlocked the
       parser and the core
     - serious
     - a status request inside an unfinished slice is answered at once; a
       configuration packet before the end mark ends the slice with the
       error flag
     - bench runs ``test=traffic`` (status inside a split slice) and ``test=errors``
   * - S3
     - ``sync`` waiting in D could be squashed after the parser had acted,
       and the bundle behind it was already fetched
     - serious
     - ``sync`` resolves in E, squashes the younger bundles and refetches
       after the parser is done
     - bench run ``test=traffic`` (configuration behind a slice)
   * - S4
     - after a reset a payload word could be taken for a header, and a
       program packet could then overwrite the program memory
     - serious
     - payloads are at most 255 words and the parser resumes only after a
       run of 256 idle words, which the source sends after every reset
     - bench run ``test=resync``
   * - S5
     - an asynchronous reset during a fetch could disturb the program
       memory, which the plan said was kept
     - serious
     - the program memory and both tables are undefined after any reset
       and are reloaded before ``START``
     - bench runs ``test=resets`` (reload after every reset)

Release 1.2 plan
----------------

The plan for spare cells and the metal-only stepping A1 was reviewed in
the same way before release 1.2. Its rows are numbered afresh.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - status bit 26 is a constant in every header-queue entry, so the
       flag needs eight multiplexers, its sticky logic and a buffer for a
       fanout of ten, about 13 cells, where a uniform 200 um grid with one
       MUX2 a group puts two to four groups near the queue
     - serious
     - groups are denser over the control and status logic and hold three
       MUX2 each; the change is mapped onto the planned spares before the
       base is signed off
     - ``make a1-plan`` on the base layout: the trial mapping by cell kind
       and distance in run 35
   * - S2
     - a spare scan flip-flop with its clock, reset and scan enable tied is
       an unclocked endpoint, and in A1 no clock, reset or scan_en net has
       a free load under the fanout limit
     - serious
     - spare flip-flops are joined to ``clk_core``, the core reset and
       ``scan_en`` before the trees are built; only ``D`` and ``SCD`` are
       tied
     - revision A's sign-off with the spares clocked (run 35); A1's change
       list rewires only data, scan input and output (run 36)
   * - S3
     - A1 could mend antennas only by adding diodes, which the metal-only
       rule forbids
     - serious
     - each group holds two antenna diodes with open pins; A1 mends
       antennas by the router's layer changes or by those diodes
     - A1's antenna check with cells added at 0 (run 36)
   * - S4
     - with the flag written into ``rtl/``, ``make signoff`` would build
       revision A from the changed RTL, and A and A1 would overwrite each
       other's netlist and database
     - serious
     - ``rtl/`` stays as A was signed off; the change is a patch in
       ``eco/a1/`` applied to a copy in A1's own build folder
     - the release run signs off A, A1 and B from one clean checkout and
       ``make check-base`` compares A's routed layout with the digest
       recorded at the base sign-off (run 38)
   * - S5
     - revision B's ECO still read revision A's database and parasitics, so
       against A the flag's rewiring would fail ``frozen``
     - serious
     - ``B_START`` names A1's routed database, B reads A1's sign-off
       parasitics, and B's ``[frozen]`` start follows it
     - B's sign-off with ``frozen`` passing against A1 (run 37)
   * - S6
     - the flag's register joins a chain through a new metal hop, and a
       short hop between flip-flops on different leaves can miss hold in
       shift mode at the fast corner with no buffer to add
     - minor
     - the hop's source is a chained flip-flop on the flag register's own
       clock leaf
     - shift-mode hold at the fast corner on A1 (run 36)

Release 1.3 plan
----------------

The plan for revision C first set the grade at 7.5 ns (133 MHz) and was
reviewed in the same way before release 1.3. Its findings moved the period
to 7.692 ns (130 MHz), and its rows are numbered afresh.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - at 7.5 ns the program-bank read leaves about 0.1 ns, not 0.3 ns,
       because the plan added a bank lead to A's read slack, which already
       holds A's own lead
     - serious
     - ``clk_core`` at 7.692 ns; each macro's lead stated against its own
       capture registers' arrival, with OCV on the clock path they do not
       share; the FIFO's read port takes a larger lead of its own; a clock
       gate in place of the capture registers' enable multiplexers was
       planned, but no read failed, so the RTL is unchanged
     - C's placed and routed timing of each macro read with the lead from
       the tree report (``make c-groups-route``, run 39); C's sign-off
       (run 40)
   * - T2
     - at 7.5 ns no bank lead meets both the read and the redirect into
       the bank address
     - serious
     - ``clk_core`` at 7.692 ns; the banks' lead set where the two paths
       balance; the redirect placed compactly; if both cannot be met, C
       stays open with its best figures
     - both paths reported together with the banks' lead in C's placement
       record (run 39) and in C's sign-off (run 40)
   * - T3
     - SRAM input hold was budgeted with the fast corner's hold time and a
       lead that does not shrink at the fast corner
     - minor
     - hold budgeted at both corners from the Liberty files, each with its
       own lead, in the specification's "SRAM input hold"; A's SRAM hold
       repair stays
     - C's sign-off hold at both corners on every SRAM input (run 40); the
       project's SRAM hold check
   * - T4
     - A's shift constraints bound the crossings at 8.474 ns, over the
       7.692 ns longest max delay locked for C
     - minor
     - the bound comes from one period variable in both modes, and A's
       value stays 8.474 ns
     - sign-off's SDC check of C in both modes (run 40); ``make
       check-base`` for A in the release run (run 41)
   * - T5
     - the lock's new limits files make a rebuild of an older release fail
       its lock check
     - minor
     - the README says that an older release is rebuilt from a clean folder
       of its own, and that the lock check applies to the current release
     - none beyond the README

Release 1.4 plan
----------------

The plan for revision D, a derivative in the second chip's smaller slot
without the keep-out, was reviewed in the same way before release 1.4. Its
rows are numbered afresh.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - the window between the nonzero-count memory and coefficient bank 0
       was 281 um high, under the 323.7 um that set A's routing, and the
       parameter memory's reads cross it too
     - serious
     - the coefficient banks moved up, first to y 925 (326 um), then in
       the trial to y 965 (366 um), where the parameter memory no longer
       narrows the window's west mouth to 126 um; the floorplan check
       holds the window at 323.7 um or more (``WINDOW_MIN``)
     - D's global route of the placed netlist with the congested gcell
       edges of each floorplan (run 42); ``make d-check-floorplan``
   * - U2
     - a global route of macros and pins alone has almost no demand, so it
       cannot judge D's macro places
     - serious
     - D's macro places judged by the global route of the placed,
       scan-inserted netlist at D's density, with the worst path of each
       group at placement
     - ``make d-place-route`` and ``make d-groups-place`` on three
       floorplans (run 42)
   * - U3
     - the floorplan script and the floorplan check held A's keep-out,
       parameter-memory place and orientation and utilization range
     - minor
     - macro places and orientations (``MACRO_PLAN``), the keep-out
       (``KEEPOUT``, empty for none), the utilization range, the window and
       the strap gap are settings that both scripts read, with A's values
       as defaults
     - ``make check-base`` and ``make check-base-c`` (A's and C's
       databases unchanged, run 44); the check on A, C and D in CI; ``make
       d-check-floorplan-selftest`` fails the check on D's floorplan read
       with A's settings
   * - U4
     - A's grid script, applied to D's outline, cuts eight TopMetal1 straps
       over the window, not one
     - minor
     - D leaves out only the strap at x 769.6, whose via stacks crowded the
       window's east mouth, from y 598.78 to 965 (``D_TM1_GAP``); the
       integration notes give the gap
     - D's IR drop at sign-off (run 43); the grid as built in the
       integration notes
   * - U5
     - the setup margin of 0.42 ns was called A's target, which A's limits
       do not hold
     - minor
     - D's target of 0.42 ns (5% of the period) is the margin that release
       1.1 set for A; the README's target table shows it against D's
       sign-off figure
     - D's sign-off setup slack in the release run (run 44)

Release 1.5 plan
----------------

The plan for revision A2, a metal-only stepping of A1 that enables only the
program bank that may be read, was reviewed in the same way before release
1.5. Its rows are numbered afresh.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - the kit's SRAM model keeps its last output while disabled, so a
       change that drops the ``f2_pc`` term passes the bench, the
       equivalence proof and gate simulation (a hold at bundle 511 rereads
       a stale but equal word), and sign-off's mutant draw is not aimed at
       the new logic
     - minor
     - a checker bound into fetch and decode holds every bundle that D
       uses to a read of its own bank with ``A_MEN`` high, every program
       write to its bank's ``A_MEN``, and no bank enabled without one of
       its terms, over the bench's runs and a directed case for each term
     - ``make a2-check-enable`` and ``make a2-check-enable-selftest``
       (six copies of A2's RTL with a term removed, inverted or forced on,
       each caught); both in CI
   * - V2
     - a small spare gate driving ``A_MEN`` from up to 200 um away breaks
       the pin's transition limit (0.595 ns slow, 0.38 ns fast)
     - minor
     - bank 0 keeps A's own last inverter, 44 um from its pin; bank 1 is
       driven by a spare BUF4 177 um from its pin, because no spare lies
       within 100 um of either pin (group 35, the nearest, is 175 um away)
     - sign-off's ``electrical`` on A2 and the pin report
       (``build/a2/views/bank_enable_pins.rpt``) at both corners
   * - V3
     - synthesis merged the two banks' ``enable & ~scan_en`` gates into one
       net, so a pin moved onto a new net without ``scan_en`` would read,
       and could write, while the chains shift
     - minor
     - each bank's new enable is a MUX2 selected by A's gated enable, whose
       A21OI holds ``scan_en``, so ``scan_en`` forces both low and no
       ``scan_en`` net takes a load
     - the scan shift through every chain of A2's routed netlist with all
       eight SRAM enables held low at every shift edge (``make
       check-scan-a2``)
   * - V4
     - the plan said that ``next_pc`` and ``f2_pc`` lie in different banks
       only at the bank boundary and after a redirect
     - minor
     - they also differ after a loop-back whose start lies in the other
       bank and in the first cycle after a start; the enable covers all of
       these, and the duty report counts each
     - the duty of each bank's enable at the workload with both-read
       cycles by cause, in ``make a2-check-enable``

Release 1.6 plan
----------------

The plan to add the bank crossings to the bench's program run, so that
revision A2's mutant bar no longer rests on the proof of mutant 8, was
reviewed before release 1.6 against the fetch RTL, A2's patch, the
program run and the specification. No flow or simulation was run for the
review. Its rows are numbered afresh.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - a hold in D or a bundle that may redirect at a crossing hides a
       bank 0 read term that takes ``next_pc[9]`` inverted: a hold rereads
       ``f2_pc``, whose term is then true, and a possible redirect in E
       turns both banks on
     - serious
     - each crossing is clean: none of the three bundles before it can
       redirect or hold, and the output ports are held ready for the case;
       the case's generator checks the three bundles' opcodes and stops
       otherwise
     - the generator's checks of each crossing and of the model's run around
       it; ``make a2-check-crossings``, where each crossing alone fails on
       A2's copy with the inverted term (run 48)
   * - W2
     - the specification did not say which bundle follows bundle 1,023, so
       a bench written from it could not derive the words of a case that
       reaches the wrap; the same gap covered a ``loop`` at 1,023, a
       zero-count ``loop`` ending at 1,023 and ``jal``'s link there
     - serious
     - the specification's "Bundle addresses" takes bundle addresses
       modulo 1,024, as A's fetch, loop controller and link already do;
       the model already wraps in the same places
     - the case's words and intervals from the model, which follows the
       rule, passing on A, A1, A2, B, C and D in the program run (run
       49); ``make check-crossings-case``
   * - W3
     - the inverted term also swaps the bundle at a loop-back from an end
       in bank 1 to a start in bank 0, not only at the wrap
     - minor
     - the case makes both crossings
     - ``make a2-check-crossings``: the loop-back alone fails at header
       word 469 (0x1040 for 0x1501), the wrap alone at word 470 (0x1511
       for 0x1000)
   * - W4
     - forcing the bundle after 1,023 to 512 on A's copy fails by a wrong
       program counter, for example by the bench's progress check, and
       shows nothing about the swapped bundles
     - minor
     - no such change is used; the case is seen to fail on A2's copy with
       the inverted term, at a port
     - ``make a2-check-crossings``, which passes only if the first error
       is at a port, and its self-test; sign-off's draw on A2 catches
       mutant 29 in ``test=program`` (run 48)

Release 1.7 plan
----------------

The plan to take revision A2's program-bank enable into B, C and D as
metal-only steppings B1, C1 and D1 was reviewed before release 1.7
against A2's change list and planning script, B's, C's and D's flows and
sign-off configurations, the specification's memory, A2, C and D
sections, the Liberty of the 512x64 macro and the latest run records. No
flow or simulation was run for the review. Its rows are numbered afresh.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - B1 signed off under B's ``[frozen]`` table, which starts from A1's
       DEF and keeps logic, placement and the clock tree, fails its logic
       item, since A2's spares rewire the bank enables
     - serious
     - B1 is a metal-only stepping of B: its ``[frozen]`` table starts
       from B's DEF and keeps the base layers, pins, pin order, ports and
       outline; C1's and D1's start from C's and D's DEFs in the same way
     - sign-off's ``frozen`` check of B1, C1 and D1 with those tables
       (runs 51 and 52)
   * - X2
     - B1 made by B's ECO script on A2's database repairs afresh, so its
       added cells differ from B's in type and site and the automotive
       part gets new base layers
     - serious
     - B1 makes A2's change on the spares that B leaves free, on B's own
       routed database, in Metal1 to Metal5 and Via1 to Via4 only, with no
       cell changed
     - ``make mask-diff-b1`` (only Metal2 to Metal5 and Via1 to Via4
       differ from B), ``make eco-b1-report`` (34,720 instances in both,
       none added, resized or moved) and B1's ``frozen`` check
   * - X3
     - C's banks lead by up to 0.885 ns against A2's 0.311 ns and C's
       period is 0.782 ns shorter, so C1's enable loses about 1.36 ns
       against A2 on bank 0; ``A_MEN``'s hold needs about 0.41 ns at the
       slow corner and 0.18 ns at the fast one, and 1.05 ns is its extra
       setup over ``A_ADDR``
     - minor
     - the plan and the specification state both figures; each stepping's
       enable paths are timed at both corners in both modes, and a mapping
       that failed was rebuilt from other spares before sign-off
     - the ECO stage's ``change_paths.rpt`` (setup and hold through every
       changed net, both corners, both modes) and ``bank_enable_pins.rpt``
       on each stepping's sign-off parasitics (runs 50 and 51); C1's first
       mapping missed by 2.45 ns and was rebuilt
   * - X4
     - the planning script drops A1's spares by name and stops unless the
       base has A's enable gates by name, and it stops on the fanout limit,
       which A2 left at exactly 8 on ``next_pc[9]``
     - minor
     - the script takes the base's own list of used spares, requires every
       other spare to be open, finds the registers, the enable gate and
       the running term by function and connection, and buffers a tapped
       net over the limit with a spare BUF4
     - the change lists of B1, C1 and D1 with their spares and distances
       (D1's ``next_pc[9]`` takes group 1's BUF4), their equivalence proofs
       to A2's patched RTL, ``make a2-plan`` (A2's list written again byte
       for byte) and ``make steppings-plan-selftest``
   * - X5
     - the steppings' configurations hold only the locked limits, whose
       goals are the workload's cycles and the die area, so a stepping at
       35 mW would still pass
     - minor
     - each stepping's configuration, and A2's, carries goals on
       ``power_mw`` and ``setup_slack_ns`` at the plan's bounds, outside the
       locked limits
     - sign-off's ``goals`` check of A2, B1, C1 and D1, whose reports list
       each goal with its figure (runs 51 and 52)

Release 1.8 plan
----------------

The plan for revision E, A2's function with 2,048 program bundles in two
1024x64 banks in an outline of its own, was reviewed before release 1.8
against the requirements, the whole plan, the kit's views of the 512x64,
1024x64 and 2048x64 macros and E's limits. No flow or simulation was run
for the review. The outline (3,422 sites by 565 rows, 3,508,015 um2), the
keep-out (14.9%), the macro area (1,007,572 um2), the utilization (53.0%),
the channels, the south pins and the read, redirect and ``A_MEN`` slacks at
a lead near 0.8 ns were recomputed and found sound. Its rows are numbered
afresh.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - a power goal of 32.0 mW sits 0.03 mW above the plan's own estimate
       (27.57 mW for A2, up to 3.05 mW for the dearer reads, 0.44 to
       0.76 mW for a fresh build and about 1 mW for the larger outline)
     - serious
     - E's goal is 33.0 mW, the first placed netlist's power estimate is
       reported against it, and the immediate-target bank term (about
       1.3 mW) is the first step should E exceed it
     - sign-off's ``goals`` check of E, whose report lists the goal with
       its figure, and the placed estimate in E's trial record (run 53)
   * - Y2
     - E's register skew target planned with D's method, which ended at
       0.208 ns because repair moved the tree's cells and the clock nets
       detoured round the macros
     - serious
     - E's tree cells stay fixed through every later repair, its branches
       keep out of the macros' shadows, it is balanced again on the
       global route's parasitics, and skew is measured after the tree,
       the global route and routing
     - ``make e-skew-stages`` in every trial of run 53 and ``make
       e-check-skew`` on E's final layout with sign-off's parasitics
   * - Y3
     - nothing in E's bench or checks makes bank 1's terms fail, because
       the workload and every locked case stay in bank 0, A2's directed
       cases sit at the 512 split and the crossing check inverts only
       bank 0's term; with bank 1's term inverted, D decodes bundle 2,047
       in place of 1,024
     - serious
     - E's crossing case makes a clean sequential crossing from 1,023
       into 1,024 beside the loop-back and the wrap, each seen to fail
       alone at the ports with the matching term inverted, and every
       directed case of the bank enable check crosses 1,023/1,024
     - ``make e-check-crossings`` (three seen-to-fail runs) with its
       self-test, and ``make e-check-enable-selftest`` (the check fails
       with each term of both banks removed, 13 mutants)
   * - Y4
     - the lifted column's gap (130.7 um, not about 150 um) and E's
       passage (268.5 um for horizontal routes, not 278 um) were
       overstated
     - minor
     - the plan gives both figures, and the floorplan study sets the
       global route's demand across E's passage beside the demand across
       A's window
     - the floorplan study of run 53 and ``make e-check-floorplan`` with
       its self-test
