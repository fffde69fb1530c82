Run 24: hand-off views of both revisions
========================================

``make views`` now writes the views of revision A (run 20's layout) into
``build/backend/views`` and those of revision B (run 21's) into
``build/eco_b/views``, each from its own routed database. Both sets were
built from the databases of runs 20 and 21 without a new synthesis,
placement, route or ECO. The run took 16 s.

Extraction
----------

The views' SPEF is extracted by the layout tool with the kit's OpenRCX
pattern rules. On A's routed layout it carried 1.66 Mohm in all, against
7.31 Mohm in sign-off's extraction of the same layout. The layout stages
load the platform's RC estimates, which leave every cut layer in the
database at a tenth of the technology LEF's resistance (2 ohm for Via1 to
Via4 against 20 ohm). ``flow/extract.tcl`` now sets the cuts back to the
LEF's figures before extracting.

.. list-table::
   :header-rows: 1

   * - Extraction of A's routed layout
     - Total C (pF)
     - Coupling C (pF)
     - Total R (Mohm)
   * - sign-off, typical
     - 365.5
     - 110.6
     - 7.309
   * - views before this run
     - 373.2
     - 197.7
     - 1.662
   * - views, cut resistance from the LEF
     - 373.2
     - 197.7
     - 7.279
   * - OpenRCX, kit's nominal rules from Magic's parameters
     - 969.2
     - 755.2
     - 7.327
   * - OpenRCX, the same, minimum
     - 857.8
     - 673.5
     - 7.142
   * - OpenRCX, the same, maximum
     - 1,080.0
     - 835.2
     - 7.512

The kit's minimum and maximum rules lie 11% either side of their own
nominal in capacitance, close to the 12% by which sign-off scales its
typical extraction, but their nominal gives 2.65 times the capacitance of
the pattern rules that sign-off and the router use. They were not taken
for the corners, and the slow and fast SPEFs stay the typical one scaled by
1.12 and 0.88.

Views
-----

Every view was read back: each Liberty file, the LEF and the routed netlist
loaded and linked in OpenROAD, and both SDC files read on that netlist
without an unmatched name. Each Liberty corner keeps its own
clock-to-output (``coef_data[4]``, first table entry, A: 3.484, 2.103 and
1.337 ns at slow, typical and fast). B's LEF equalled A's byte for byte.
``make checks`` passed on the new SPEF (536 SRAM inputs, none missing hold
with 60 ps of uncertainty at the fast corner).

Revision B's freeze
-------------------

``placement`` and the layers ``TopMetal1`` and ``TopVia1`` were added to
revision B's ``[frozen]`` table. The first ``--only frozen`` run failed on
one resized cell that the ECO had legalized away from its site, which the
ECO report counts as resized only:

.. code-block:: text

   fail placement: 1 changes: _37283_ (was 899.52 389.34 MX, is 892.8 393.12 R0)

With ``_37283_`` listed as the exception, the run passed all ten items. A
copy of B's DEF with one TopMetal1 strap and one TopVia1 via moved by
0.48 um failed both layer items:

.. code-block:: text

   fail layer/TopMetal1: 1 changes: VDD (via5_6_2200_2000_1_2_840_840 new at 656.68 1975.95)
   fail layer/TopVia1: 1 changes: VDD (via5_6_2200_2000_1_2_840_840 new at 656.68 1975.95)

``check-grid-b`` compares the Metal1 rails and the Metal5 straps, which
sign-off cannot hold by layer. It passed on B (21,570 ``VDD`` and 21,280
``VSS`` pieces in both) and failed on a copy with one Metal5 strap moved
by 0.42 um.

Crossing bounds
---------------

The write-pointer bound was timed in OpenROAD, because sign-off's report
keeps only the worst check of each synchronizer flip-flop, its reset pin.
With A's routed DEF, A's sign-off slow parasitics, the slow libraries and
``constraints/func.sdc`` it gave +7.676 ns, and the read-pointer bound
+7.570 ns, as sign-off did. B's DEF with B's slow view SPEF and
``constraints/func_b.sdc`` gave +7.673 ns. All SRAM Liberty files came
from the kit's SRAM folder, while sign-off reads the 512x64 and 256x64
views from the platform's library folder. Neither crossing path runs
through an SRAM.

Not done
--------

The README picture is drawn by a new script; the picture written by
``make gds`` beside A's GDS is left as it was, since a change to its script
would merge the GDS again. No whole sign-off was run.
