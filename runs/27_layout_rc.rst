Run 27: wire RC of the layout stages
====================================

The layout stages sourced the platform's RC estimates. These set every cut
layer to 2 ohm (Via1 to Via4), a tenth of the technology LEF's 20 ohm, and
the routing layers to 0.6 to 8.5 ohm per micron where the kit's extraction
gives about 0.45. Placement, repair and the clock tree therefore
worked on wires that sign-off does not use, and the routed extraction in the
layout tool ran on the platform's cut resistance, which is written into the
database.

``flow/rc_fit.py`` now fits one resistance and one capacitance per routing
layer to sign-off's extraction of release 1.0's routed layout (the kit's
rules, the LEF's cut resistance) by least squares over 33,871 nets, and
takes the cut resistance from the technology LEF. Its output,
``flow/rc.tcl``, replaces the platform's file in every layout stage
(commit 61224b5; ``make rc-fit`` writes it again from a routed layout and
sign-off's typical parasitics). In the clock-tree and routing stages the
layout tool's estimates follow the kit's extraction rules, as the tool
notes say, so there the fitted file sets the cut resistance, which the
extraction reads from the database.

.. code-block:: text

   set_layer_rc -layer Metal2 -resistance 4.50328E-04 -capacitance 1.51521E-04
   set_layer_rc -layer Metal3 -resistance 4.49587E-04 -capacitance 1.76511E-04
   set_layer_rc -layer Metal4 -resistance 4.40504E-04 -capacitance 1.42348E-04
   set_layer_rc -layer Metal5 -resistance 4.41888E-04 -capacitance 1.41630E-04
   set_layer_rc -via Via1 -resistance 2.0000E-02

Same layout, old and new wire values
------------------------------------

Release 1.0's routed database was extracted again in the layout tool with
the routing stage's commands (the kit's rules, ``-for_timing``), once with
the platform's values and once with ``flow/rc.tcl``, and timed in both modes
at both corners. Sign-off's figures are those of run 25.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Platform values (ns)
     - Fitted values (ns)
     - Sign-off (ns)
   * - func, slow, setup
     - +0.743
     - +0.740
     - +0.706
   * - func, slow, hold
     - +0.162
     - +0.183
     - +0.205
   * - func, fast, setup
     - +3.374
     - +3.358
     - +3.406
   * - func, fast, hold
     - +0.086
     - +0.096
     - +0.075
   * - shift, slow, setup
     - +1.637
     - +1.600
     - +1.473
   * - shift, slow, hold
     - +0.303
     - +0.304
     - +0.284
   * - shift, fast, setup
     - +5.659
     - +5.620
     - +5.726
   * - shift, fast, hold
     - +0.090
     - +0.053
     - +0.046

With the LEF's cut resistance the shift-mode fast hold comes within 7 ps
of sign-off's, where it was 44 ps optimistic. Func setup at the slow corner
agrees within 34 ps. The largest gap left is shift setup at the slow corner,
the recovery check at ``u_coef_asm.buf_q[3][9]`` behind 30 cells of the
reset tree (6.585 ns of arrival against sign-off's 6.712). Stage by stage,
sign-off reads 5 to 11% more capacitance on the same nets (12.6 against
12.0 fF at the first buffer, 95.9 against 86.2 fF at ``rebuffer6166``), so
its delays are longer by a few picoseconds a stage. Run 29 found the
cause: sign-off scales the grounded capacitance of the nominal extraction
by 1.12 at the slow corner.

Run 29 gives the comparison on the new layout and the cause of the
remaining gap at the slow corner, sign-off's scaling of the grounded
capacitance there.
