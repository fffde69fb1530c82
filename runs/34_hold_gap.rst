Run 34: hold in the layout tool against sign-off
=================================================

The routing stage times release 1.1's layout (run 31) with its own
extraction at sign-off's two corners. It read 38 ps less func hold than
sign-off at the slow corner and 19 ps more at the fast corner, and the
ECO stages judge hold with the same tool, so the difference was taken
apart on that layout. ``make hold-gap`` was run with the routed netlist,
the routing stage's three SPEF files and revision A's sign-off run folder
of run 31 copied to ``build/backend/route`` and ``build/signoff/jambolan_vld``.
It times sign-off's five worst hold ends of each mode and corner in the
routing stage's four scenes (``flow/timing_compare.tcl``), once for each
set of parasitics and settings, and ``flow/hold_gap.py`` splits the
difference into causes. It takes about 3.5 minutes.

.. code-block:: text

   routing stage, reports/timing.rpt
   slow       hold     0.096      0.000        0
   fast       hold     0.079      0.000        0
   shift_slow hold     0.287      0.000        0
   shift_fast hold     0.084      0.000        0
   sign-off, report.json
   hold/func/slow_1p08V_125C pass 0.13394 ns, u_packet.pk_prog_data[55]$_DFFE_PP0P_/Q to u_fetch.u_bank0.g_512x64.u_macro/A_DIN[55]
   hold/func/fast_1p32V_m40C pass 0.060095 ns, u_packet.pk_prog_data[55]$_DFFE_PP0P_/Q to u_fetch.u_bank0.g_512x64.u_macro/A_DIN[55]
   corners wires/func wire capacitance is 423.5 pF at slow and 332.8 pF at fast

What both sides set alike
-------------------------

Sign-off's timing script times one corner a run. It reads the layout,
its own SPEF of that corner, the same constraint files, then its SPEF
again, propagates every clock and sets on-chip-variation analysis. The
5% early and late derates of cells and nets and the 0.04 ns of hold
uncertainty come from the constraint files, so both sides apply them.
Pessimism removal (``same_pin``) and the removal checks are left at the
timer's defaults, which the layout tool shares. Its Liberty files are
byte for byte the routing stage's, the cells' from the platform and the
SRAMs' from the kit. Both extractions take the technology LEF's cut resistance
(20 ohm on Via1 to Via4), and their resistance agrees to 0.4%.

With sign-off's SPEF files, the layout tool lands within 0.5 ps of
sign-off at the slow corner and within 1.8 ps at the fast corner on every
end compared in func mode. OpenROAD, timing one corner alone as sign-off
does (``flow/timing_single.tcl``), reproduces sign-off's slack on every
compared end to 0.1 ps, and gives 0.0951 and 0.0793 ns on the routing
stage's files, where the layout tool gives 0.0955 and 0.0790. Neither the
timer nor the settings make the difference.

Causes
------

Sign-off scales its nominal extraction to the corners by its unit line,
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``, which scales every
capacitance, coupling included. ``flow/spef_corner.py`` scales only the
grounded capacitance, as run 29 read sign-off's corner check. The layout
tool's extractor puts 55% of the capacitance into coupling capacitors,
where sign-off's puts 31%, so the routing stage's slow files hold 4.2%
less capacitance than sign-off's and its fast files 9.4% more:

.. list-table::
   :header-rows: 1

   * - Sum over 34,177 nets
     - Routing stage
     - Sign-off
   * - Nominal, grounded (pF)
     - 173.5
     - 260.4
   * - Nominal, coupling (pF)
     - 211.3
     - 117.8
   * - Nominal, all (pF)
     - 384.8
     - 378.2
   * - Slow corner, all (pF)
     - 405.6
     - 423.5
   * - Fast corner, all (pF)
     - 364.0
     - 332.8
   * - Resistance (kohm)
     - 6,816
     - 6,846

The second cause lies in the constraints. Port delays count from the
register nearest the clock's mean arrival, which the constraint file
picks when it is read. The routing stage reads it before any parasitics
and picks ``u_decode.e_branch[2]`` for ``clk_core``. Sign-off reads its
SPEF first and picks per corner (``u_coef_asm.cp_q[3][48]`` at the slow
corner). The scan inputs' hold in shift mode is therefore read 11 to
13 ps short.

The rest comes from the two extractors, which differ net by net by a few
picoseconds a path, and by up to 12.5 ps on the FIFO's ``A_DIN[27]`` at
the slow corner.

Each step below replaces one input of the routing stage's timing with
sign-off's, in this order, and gives the slack that sign-off reads over
the layout tool (ps) on the worst end of each scene, with the range over
its five worst ends in parentheses. The steps add up to the whole
difference.

.. list-table::
   :header-rows: 1

   * - Cause
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Coupling capacitance left unscaled
     - +40.6 (+6.1 to +41.4)
     - -19.7 (-20.0 to -2.4)
     - -3.8 (-3.8 to +1.6)
     - +8.4 (+0.5 to +8.5)
   * - Capacitance per net of the two extractions
     - -4.8 (-12.5 to -4.4)
     - -1.8 (-8.7 to -1.8)
     - -5.6 (-5.6 to +2.7)
     - 0.0 (-1.8 to +0.8)
   * - Wiring and resistance of the two extractions
     - +3.1 (-0.1 to +3.2)
     - +2.4 (-0.4 to +2.4)
     - +0.6 (-0.2 to +0.7)
     - -0.3 (-0.3 to +0.5)
   * - Port delays' reference register
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - +12.8 (-0.7 to +12.8)
     - 0.0 (0.0 to +11.1)
   * - Timer and scenes
     - -0.5 (-0.5 to +0.1)
     - +0.2 (-0.1 to +1.8)
     - -0.5 (-0.5 to 0.0)
     - -0.1 (-0.1 to +0.9)
   * - All
     - +38.4 (-5.9 to +38.9)
     - -18.9 (-19.3 to -6.0)
     - +3.5 (-5.4 to +14.7)
     - +8.0 (+3.5 to +13.6)

The derates and pessimism removal are no cause. Turned off in both runs,
they leave the difference on the worst end where it was:

.. list-table::
   :header-rows: 1

   * - Worst end, sign-off's parasitics less the routing stage's (ps)
     - As constrained
     - No derates
     - No pessimism removal
   * - func, slow
     - +38.9
     - +40.8
     - +35.4
   * - func, fast
     - -19.1
     - -20.4
     - -18.0
   * - shift, slow
     - -8.8
     - -5.8
     - -8.8
   * - shift, fast
     - +8.1
     - +6.9
     - +8.6

On the worst func end (``pk_prog_data[55]`` into program bank 0's
``A_DIN[55]``) the added capacitance of the slow corner delays the launch
clock by 41.5 ps, the data by 25.4 ps and the capture clock by 39.0 ps.
The pessimism removed grows by 3.5 ps with the longer common clock path,
and the slower data edge takes 7.5 ps off the SRAM's hold requirement.
At the fast corner the same terms change by -19.3, -12.0, -16.1, +1.2 and
+2.7 ps, so there the routing stage reads hold 19 ps longer than
sign-off, on the side that a hold repair trusts.

Fix and allowance
-----------------

The routing stage needs two changes, written up for ``flow/spef_corner.py``
and ``flow/route.tcl`` and not applied here: the coupling capacitance is
scaled with the grounded capacitance, and both constraint files are read
again, with the clocks propagated, once the parasitics are in. The run
``fixed`` does both on the same files. It gives the coupling factor of
``read_spef`` the corner's scale, which on every compared end gives the
same slack to 0.1 ps as the nominal file with its unit line set to 1.12
or 0.88 PF (run ``unit``), the scaling that the changed script writes.
The layout tool then lands within a few ps of sign-off on the worst hold
of every scene:

.. list-table::
   :header-rows: 1

   * - Worst hold (ns)
     - Sign-off
     - Routing stage
     - Fixed
     - Sign-off's SPEF, constraints read again
   * - func, slow
     - +0.1339
     - +0.0955
     - +0.1361
     - +0.1344
   * - func, fast
     - +0.0601
     - +0.0787
     - +0.0593
     - +0.0599
   * - shift, slow
     - +0.2909
     - +0.2874
     - +0.2973
     - +0.2914
   * - shift, fast
     - +0.0959
     - +0.0838
     - +0.0963
     - +0.0952

On the five worst ends of each scene the fixed run reads up to 12.0 ps
more hold than sign-off at the slow corner (``u_fifo`` ``A_DIN[27]``) and
up to 7.6 ps more at the fast corner (``u_lsu.u_count`` ``A_ADDR[7]``),
from the two extractors' capacitance per net. A hold decision taken on
the layout tool's own extraction therefore keeps 15 ps of margin. With
sign-off's SPEF of each corner and the constraints read again, every
compared end lies within 1.8 ps of sign-off, which the ECO's 0.01 ns hold
margin covers.

Revision B's ECO reads sign-off's slow SPEF into every scene, the fast
ones included. Timed so on this layout and revision A's constraints, the
five worst func ends at the fast corner read 21.6 to 71.1 ps more hold
than sign-off, and the shift ends at the fast corner 7.3 to 18.6 ps less.
Its closing report takes the layout tool's unscaled extraction in every
scene, which reads 14.8 to 34.7 ps more hold than sign-off on the func
ends at the fast corner. The ECO stages of B and A1 should read
sign-off's slow and fast SPEF each into its own scenes, and the
constraints after them.

Not checked
-----------

No stage was run with the changes, so their effect on the routing stage's
repair, on the hand-off views and on the ECOs is not seen here. The views
and the SRAM hold check of ``make checks`` read the same grounded-only
scaling and stay as they were. Reading the constraints again ran without
a new warning with both revisions' constraint files, on revision A's
layout only. Only the five worst hold ends of each scene were compared,
and setup was not compared end by end.
