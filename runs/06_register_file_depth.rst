Run 06: register file depth against cell count
==============================================

The register file is the part of the core whose size is open: the
specification accepts 24 to 48 entries, and the depth is chosen at the
first synthesis to bring the block nearest its planned 32,000 cells. The
block was synthesized at each depth below with the project's synthesis
script and ``RF_DEPTH`` set on the top (commit 2724fb7, slow corner,
scan flip-flops not yet swapped in, macros counted as cells).

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - Cells
     - Area with macros (um2)
   * - 24
     - 31,448
     - 1,241,166
   * - 26
     - 32,042
     - 1,248,822
   * - 28
     - 32,571
     - 1,257,295
   * - 32
     - 33,647
     - 1,272,270
   * - 40
     - 35,713
     - 1,303,123
   * - 48
     - 37,341
     - 1,329,950

Each entry costs about 270 cells (32 flip-flops, a clock gate and the
four read-port mux legs). A depth of 26 comes nearest 32,000 cells, at
32,042. The decode program used 31 registers at the time, so it was
rewritten to fit in ``r1`` to ``r25`` before the depth was set to 26.
