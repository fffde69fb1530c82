Run 23: the D-stage hold fix, laid out and signed off again
===========================================================

The bench's cycle check of ``tb_timing`` found a hold in D that the
specification's hold rule does not ask for. When slot 0 of a bundle loads
a register that slot 1 writes with an ALU result, the next bundle reads
slot 1's value, which is ready, yet the decode stage held it for a cycle:
``operand_wait`` took the late flag of each slot's write in E without
regard to slot 1 writing the same register.

.. code-block:: text

   header word 71, taken at cycle 150552, came 4 cycles after the one before, the model gives 3

The compare now takes only the nearer writer's flag, slot 1 ahead of
slot 0, as the bypass select does (commit 5a36aa3). The bench then passed
all twelve runs, and the block was built again from synthesis with ``make
signoff SIGNOFF_FLAGS=--record``.

What failed on the way
----------------------

The first routing left two shorts, and the run stopped there:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:scan_out_0
           bbox = (844.4600, 0.0000) - (844.6600, 0.1450) on Layer Metal2
   violation type: Short
           srcs: net:VSS net:scan_out_1
           bbox = (845.4200, 0.0000) - (845.6200, 0.1450) on Layer Metal2

With the new netlist the pin placer had put ``scan_out[0]`` and
``scan_out[1]`` on the TopMetal1 strap at x 845.2 um, whose via stack to
the bottom rail reaches the die edge on Metal2. The pin placer now keeps
2.5 um clear of every strap column on the south edge (commit f8fa059), and
the layout routed with no violation.

Revision A then passed sign-off (below). Revision B's ECO stopped on three
full gcell edges after its incremental global route. Up to five such edges
now go to the detailed router, which must end with no violation (commit
c762505). The ECO then routed clean, but B's sign-off failed the frozen
placement: the repairs had upsized four cells of A, and the legalizer had
moved them by 0.5 to 1.9 um.

.. code-block:: text

   FAIL  frozen       8 of 9 items passed, 196 s
           fail placement: 4 changes: _43849_ (was 335.52 914.76 R0, is 333.6 914.76 R0), load_slew10563 (was 792.0 253.26 MX, is 791.52 253.26 MX), remap12351 (was 952.32 347.76 R0, is 950.4 347.76 R0), remap12424 (was 906.72 487.62 MX, is 904.8 487.62 MX)

The ECO now keeps every cell of A at its size (repairs add buffers only)
and puts back on its site any cell that a repair nudged (commit 9288604).
On this layout it then added 31 cells (0.081% of the instances) and
resized and moved none, with no routing violation, and B passed with
``make signoff-b SIGNOFF_FLAGS=--record`` in 21 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 182 s
   SIGNOFF PASS jambolan_vld-b: 30 passed; not applicable: rebuilt, levels, faults, record

Revision A
----------

.. code-block:: text

   SIGNOFF PASS jambolan_vld: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 23
   * - Cells after synthesis
     - 31,932
     - 31,730
   * - Cells as placed
     - 38,231
     - 38,401
   * - Cell area (um2)
     - 592,534
     - 591,656
   * - Setup, func, slow (ns)
     - +0.517
     - +0.706
   * - Hold, func, fast (ns)
     - +0.086
     - +0.075
   * - Hold, shift, fast (ns)
     - +0.077
     - +0.046
   * - IR drop
     - 0.086%
     - 0.098%
   * - Mutants caught, overall and control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20

The hold fix removed 202 cells at synthesis. The mutant draw changed with
the edited expression: the bypass select bit (32) and the FIFO full
look-ahead (107) were caught, and a new control mutant survived A's run,
the copy register of the coefficient assembler reloaded in every cycle
(112). The directed case ``tb_coef_copy`` was added for it, and B's run,
on that bench, caught it (27 of 30 and 20 of 20). The whole ``make
signoff`` for A took 24 minutes.

.. list-table:: Revision B
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 23
   * - Cells added, resized, moved
     - 15, 18, 0 (one resized cell legalized 6.7 um)
     - 31, 0, 0
   * - Setup, func, slow (ns)
     - +0.499
     - +0.706
   * - Hold, func, fast (ns)
     - +0.066
     - +0.055
   * - Hold, shift, fast (ns)
     - +0.079
     - +0.086
