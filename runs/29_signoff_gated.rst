Run 29: both revisions signed off on the gated RTL
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 35a550f (the layout of
run 28 with ``clk_stream`` built again on its own), 39 minutes:

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's ECO added 100 cells (55 hold buffers and 45 for transition),
resized and moved none: 0.298% of 33,576 instances. Its netlist was proved
equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 25)
     - A
     - B
   * - Setup, func, slow (ns)
     - +0.706
     - +0.647
     - +0.646
   * - Hold, func, fast (ns)
     - +0.075
     - +0.068
     - +0.048
   * - Hold, shift, fast (ns)
     - +0.046
     - +0.071
     - +0.084
   * - Cells as placed
     - 38,401
     - 33,569
     - 33,669
   * - Cell area (um2)
     - 591,656
     - 555,584
     - 556,402
   * - Power at the workload (mW)
     - 46.71
     - 34.61
     - 34.61
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Layout timing against sign-off
------------------------------

The routing stage's own timing of this layout (the kit's rules, read
back as one nominal SPEF) gave +0.744 ns of func setup at the slow corner,
97 ps more than sign-off's +0.647. Sign-off's corner check states the
cause: the kit's rules are nominal, and sign-off takes the slow and fast
corners with the grounded capacitance times 1.12 and 0.88. The routing
stage now writes its extraction, scales the grounded capacitance the same
way (``flow/spef_corner.py``, which the views use too) and reads it back
for each scene. On this layout, unchanged:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Nominal SPEF (ns)
     - Scaled as sign-off (ns)
     - Sign-off, A (ns)
   * - func, slow, setup
     - +0.744
     - +0.637
     - +0.647
   * - func, slow, hold
     - +0.144
     - +0.169
     - +0.162
   * - func, fast, setup
     - +3.412
     - +3.429
     - +3.437
   * - func, fast, hold
     - +0.052
     - +0.060
     - +0.068
   * - shift, slow, setup
     - +1.670
     - +1.544
     - +1.519
   * - shift, slow, hold
     - +0.309
     - +0.307
     - +0.305
   * - shift, fast, setup
     - +5.664
     - +5.712
     - +5.772
   * - shift, fast, hold
     - +0.052
     - +0.060
     - +0.071

Func setup at the slow corner now agrees within 10 ps. The estimates of
placement and the clock-tree stage still use the nominal fit of run 27,
so they read the slow corner about 0.1 ns optimistic; the 0.6 ns of setup
that the repair keeps behind the tree covers it.

Register skew
-------------

``make timing-reports`` on the sign-off parasitics of both revisions:

.. code-block:: text

   clock      registers      min      max   spread     mean
   clk_core        4453    1.640    1.840    0.200    1.725
   clk_stream       109    1.462    1.494    0.032    1.468

``clk_core`` is 68 ps tighter than in release 1.0 (0.268 ns), but
``clk_stream`` is 2 ps over its 0.030 ns. Its tree came out 4 ps wide at
the clock-tree stage, the FIFO write clock's tap to an earlier branch
added 11 ps and routing the rest. A buffer between the tap and the macro
pin kept the registers within 8 ps but took 0.15 ns of every SRAM's lead,
and with a tap window 0.15 ns earlier to make up for it the spread was
19 ps again before routing. The latest register was always
``u_stream_reset.second_stage``, which placement left beside its port on
the south edge, 1.7 mm from the rest of the domain. Run 30 moves the
stream reset synchronizer to the other ``clk_stream`` registers before the
tree and leaves the FIFO's write clock on its leaf.
