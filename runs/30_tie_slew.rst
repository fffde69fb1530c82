Run 30: slew on tie nets across two macros
==========================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 2dc6770, the layout with
the stream reset synchronizer moved and the FIFO's write clock untapped.
Revision A failed one check, and revision B was not run:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 238 s
     fail slew/func/fast_1p32V_m40C: 6 pins over; worst u_fetch.u_bank0.g_512x64.u_macro/A_BM[0] 0.3901 ns (at most 0.38)
     fail slew/shift/fast_1p32V_m40C: 6 pins over; worst u_fetch.u_bank0.g_512x64.u_macro/A_BM[0] 0.3901 ns (at most 0.38)
   SIGNOFF FAIL jambolan_vld (not signed off): 29 passed; failed: electrical

The failing net is a shared tie net. The grouping of the SRAMs' constant
pins sorted them by macro and along each edge, and then cut the whole list
into groups of eight, so a group could begin on one macro and end on the
next. This one held ``A_BM[62:63]`` of a coefficient bank and ``A_BM[0:5]``
of program bank 0, with about 3.1 mm of wire from a tie placed between
them. Ten of the 168 tie nets spanned two macros, with 0.9 to 3.1 mm of
wire each. Revision B of run 29 already had 0.349 ns on such a net.

Starting the groups again at each macro before global placement (177 tie
cells) changed the placement as a whole, and the global route overflowed
23 gcell edges west of coefficient bank 0; lower layer adjustments left
5, and a placement density of 0.55 left 37 and 45. The groups are
therefore kept as they were through global placement, and a tie net that
runs onto another macro is split after it: the pins on each further macro
get a tie of their own beside them (11 nets). The placement stays that of
this run.

Everything else passed. The register skew of this layout, on its sign-off
parasitics, was 0.229 ns for ``clk_core`` and 0.006 ns for
``clk_stream``.
