Layout runs
===========

Each run that decided something has a record of its own. The figures are
taken at the slow corner in mode ``func``, with 5% derates, 0.25 ns of setup
uncertainty and ideal clocks, since no clock tree is built yet. Hold is
given at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold, slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 <01_floorplan_grid.rst>`_
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `02 <02_scan_chains.rst>`_
     - placement with repair
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - not measured
   * - `03 <03_first_placement.rst>`_
     - placement with repair
     - -0.41
     - -7.60
     - -0.66 / -0.27
     - 0 (macros and pins), 192 (placed)
     - not run
     - 605,585
   * - `04 <04_clock_tree_and_route.rst>`_
     - detailed route, GDS and views
     - -0.146 (global route)
     - -0.146 (global route)
     - 0.195 / 0.063 (global route)
     - 126 (adjusted capacity)
     - 0
     - 617,629
   * - `05 <05_overflow_stop.rst>`_
     - global route, stopped on overflow
     - -0.146
     - -0.146
     - 0.195 / 0.063
     - 126 (adjusted capacity)
     - not run
     - 617,629

A picture of the placed layout of run 03 is written by ``make image`` to
``build/jambolan_vld_placed.png``.
