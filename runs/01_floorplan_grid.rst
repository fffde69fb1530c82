Run 01: floorplan and power grid
================================

The first pass of the floorplan and grid stages on the full RTL stopped
three times. Each stop is a check of the flow or of the floorplan check.

Grid straps on Metal5 across the core
-------------------------------------

The core grid had Metal5 straps at a pitch of 151.2 um beside the TopMetal1
straps. The grid builder stopped:

::

   [WARNING PDN-0178] Remaining channel (0.0000, 219.0200) - (1480.3200, 234.5800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

A horizontal Metal5 strap runs over the Metal1 rails along their whole
length, so the stack from a rail of the other net to TopMetal1 has no place
under it. The core straps on Metal5 were removed. The rails reach TopMetal1
directly, and Metal5 is used only over the SRAMs, where it crosses their
Metal4 supply pins. Whether the core needs more metal is left to the IR
check.

Supply pins on the die edge
---------------------------

With the core equal to the die, the grid builder also made supply pins of
every rail and SRAM strap that ends on the die edge. The floorplan check
reported 598 failures of this kind:

::

   FAIL supply pin VSS is on Metal1

The grid stage now makes no pins itself and gives ``VDD`` and ``VSS`` one pin
for each TopMetal1 strap.

Passage between the program bank and the nonzero counts
-------------------------------------------------------

::

   FAIL passage between u_fetch.u_bank0.g_512x64.u_macro and u_lsu.u_count.g_256x64.u_macro is 20.34 um, under 70 um

The nonzero-count memory stood 20.34 um above program bank 0, just wider
than their two 10 um halos, which left a strip of one row between two pin-less
edges. It was moved down to 479.72 um so that the halos close the gap.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Grid stage
     - stopped (PDN-0179)
     - passes, both nets connected
   * - Supply pins off TopMetal1
     - 598
     - 0
   * - Narrowest open passage
     - 20.34 um
     - 77.04 um (fetch channel)
