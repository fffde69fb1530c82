Run 02: scan stitching
======================

The first run through placement with repair stitched too few flip-flops
and then failed on its own constraint check.

Resized scan flip-flops
-----------------------

The stitch stage found 4,506 scan flip-flops of the 4,742 that synthesis
made:

::

   scan flops: 100 clk_stream, 4406 clk_core

Timing-driven global placement had sized 236 of them up to
``sg13g2_sdfrbpq_2``, which the stitch stage did not take for a scan cell.
Every layout stage now bars the other flip-flops and the stronger scan
flip-flop, and the stitch stage takes every cell with a scan input. The
next run chained all 4,742 (109 in ``clk_stream``, 4,633 in ``clk_core``).

Scan inputs in functional mode
------------------------------

The placement stage stopped on its constraint check:

::

   Warning: There are 8 unconstrained endpoints.
     u_core_reset.first_stage$_DFF_PP0_/SCD
     ...
   Error: place.tcl, 20 check_setup found gaps in the constraints

The scan input of the first flip-flop of each chain came straight from
``scan_in``, which has no delay in mode ``func``. A ``test_mode`` gate now
sits behind each ``scan_in`` as well as in front of each ``scan_out``, so the
functional mode sees constants at both ends of every chain and the shift
mode times them through the gates.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Flip-flops in chains
     - 4,506 of 4,742
     - 4,742 of 4,742
   * - Unconstrained endpoints
     - 8
     - 0
