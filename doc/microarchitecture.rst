Jambolan-VLD microarchitecture
==============================

The block is one flat level, ``jambolan_vld``, built from the units below.
Every unit is clocked by ``clk_core`` except ``jvld_stream_in``, which is
clocked by ``clk_stream``. Resets are active low and asynchronous at every
flip-flop (``rst_n``), and come from the two reset synchronizers at the
top.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``jambolan_vld``
     - top: reset synchronizers, FIFO macro, the units, output registers
   * - ``jvld_fetch``
     - PC, F1 and F2, loop stack (speculative and committed), 32-entry task
       table, the two program banks
   * - ``jvld_decode``
     - D stage: bank select, slot decode, hazard and hold, bypass select,
       the D/E, E/M and M/W control registers
   * - ``jvld_regfile``
     - ``RF_DEPTH`` x 32, four read and two write ports, one clock gate an
       entry
   * - ``jvld_alu``
     - one slot's ALU, branch compare and address adder (two instances)
   * - ``jvld_lsu``
     - both slots' loads and stores, parameter and nonzero-count memories
   * - ``jvld_bitstream``
     - window, waiting word, leading-zero count, Exp-Golomb, coeff_token,
       level, total_zeros, run_before, residual block state
   * - ``jvld_coef_asm``
     - level store, zigzag placement, 4x4 buffer, bank write, ping-pong
       control, drain to the coefficient port, both coefficient banks
   * - ``jvld_packet``
     - FIFO read side, Gray read pointer, parser, status reply
   * - ``jvld_hdr_out``
     - eight-entry header queue with its claim count, header port
   * - ``jvld_stream_in``
     - skid buffer on the input stream, FIFO write side, Gray write pointer
   * - ``jvld_sram_1p``, ``jvld_sram_2p``
     - SRAM wrappers: BIST inputs low, ``*_DLY`` high, enable low under
       ``scan_en``
   * - ``jvld_clock_gate``
     - ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``
   * - ``jvld_sync``
     - two-stage synchronizer, parameterized width
   * - ``jvld_reset_sync``
     - asynchronous assertion, two-stage release, ``test_mode`` bypass

Unit interfaces
---------------

Signal names below are the port names of the units. Stage prefixes give
the pipeline stage whose register drives the signal (``d_``, ``e_``,
``m_``).

Packet parser to bitstream unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``pk_word[31:0]``
     - parser to window
     - next bitstream word, first bit in bit 31
   * - ``pk_word_bits[5:0]``
     - parser to window
     - valid bits in the word, 1 to 32, from bit 31 down
   * - ``pk_word_end``
     - parser to window
     - the word is the last of the slice's data
   * - ``pk_word_valid``
     - parser to window
     - the three above are valid
   * - ``pk_word_ready``
     - window to parser
     - the waiting-word register is free this cycle
   * - ``pk_force_end``
     - parser to window
     - one-cycle pulse: the slice ends at the last bit already delivered,
       and the error flag is set
   * - ``pk_end_only``
     - parser to window
     - one-cycle pulse: an empty ``BITS`` packet with the end mark; the
       slice ends at the last bit already delivered, without an error
   * - ``bs_flush``
     - core to window
     - one-cycle pulse from ``sync`` or ``halt`` in E: drop the window,
       the waiting word and the end mark

Core to bitstream unit and assembler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``d_bs_op[3:0]``
     - core
     - bitstream opcode in D, low four bits of the opcode less 0x34,
       or 0xF for none
   * - ``d_bs_n[5:0]``
     - core
     - ``getb`` width in D
   * - ``bs_d_ok``
     - bitstream unit
     - enough bits for the instruction in D; from registered state and
       ``d_bs_op`` and ``d_bs_n`` only
   * - ``e_bs_op[3:0]``, ``e_bs_imm[5:0]``
     - core
     - the instruction in E (0xF for none or squashed)
   * - ``e_bs_opa[31:0]``
     - core
     - ra after the bypass, for ``ctok`` and ``getbr``
   * - ``m_bs_value[31:0]``
     - bitstream unit
     - result for rd, valid in M of that instruction
   * - ``bs_error``
     - bitstream unit
     - sticky bitstream error flag
   * - ``bs_error_clear``
     - parser
     - clears the flag (status reply)
   * - ``d_asm_op[1:0]``
     - core
     - 1 ``bput``, 2 ``cmb`` in D, else 0
   * - ``asm_d_ok``
     - assembler
     - the operation in D may leave D; from registered state
   * - ``m_asm_op[1:0]``, ``m_asm_tag[4:0]``
     - core
     - the operation in M

The bitstream unit drives the assembler directly (level pushes, placements
and block clears), so ``lvl``, ``runb`` and ``ctok`` need no signal from the
core beyond ``e_bs_op``. Assembler operations act in M, after the
placements of the bundles ahead of them.

Core and parser
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``core_halted``
     - core
     - registered: fetch stopped by reset or ``halt``
   * - ``core_in_sync``
     - core
     - registered: fetch stopped by ``sync``
   * - ``stop_enter``
     - core
     - one-cycle pulse: ``sync`` or ``halt`` resolved in E
   * - ``d_bits_wait``
     - core
     - a bitstream instruction holds in D for bits (``bs_d_ok`` low) and
       no redirect is in E
   * - ``pk_start``, ``pk_start_pc[9:0]``
     - parser
     - ``START``: leave halt or sync and fetch from this address
   * - ``pk_release``
     - parser
     - a ``BITS`` packet reached the parser while the core is in
       ``sync``: fetch the bundle after ``sync``
   * - ``pk_prog_we``, ``pk_prog_addr[9:0]``, ``pk_prog_data[63:0]``
     - parser
     - program write; holds F1 for the cycle
   * - ``pk_loop_we``, ``pk_loop_idx[1:0]``, ``pk_loop_start[9:0]``,
       ``pk_loop_end[9:0]``, ``pk_loop_count[15:0]``
     - parser
     - loop entry write; the depth becomes ``pk_loop_idx`` + 1
   * - ``pk_loop_clear``
     - parser
     - ``LOOP`` packet of length 0 at entry 0: depth becomes 0
   * - ``pk_task_we``, ``pk_task_idx[4:0]``, ``pk_task_addr[9:0]``
     - parser
     - task entry write
   * - ``core_illegal``
     - core
     - sticky illegal-bundle flag
   * - ``illegal_clear``
     - parser
     - clears it (status reply)

In revision E every bundle address in this table is 11 bits wide
(``pk_start_pc[10:0]``, ``pk_prog_addr[10:0]``, ``pk_loop_start[10:0]``,
``pk_loop_end[10:0]`` and ``pk_task_addr[10:0]``), as are ``d_pc``,
``e_target``, ``e_pc_next``, fetch's ``next_pc`` and ``f2_pc``, the loop
stacks and the task table. Bit 10 selects the program bank and bits 9:0
are the bank's ``A_ADDR`` (see the specification, "Revision E").

The parser applies the ordering rules of the specification's "Ordering of
packets" section at each packet header. It holds whether a slice is in
progress, from its first ``BITS`` packet with words to its end mark, and
whether the window still holds the end of a slice that the core has not
reached. Outside a slice a ``STATUS`` packet waits only while the window
holds such an end and the core is neither halted nor in ``sync``, and a
configuration packet waits until no slice is in progress and the core is
halted or in ``sync``. ``stop_enter`` marks the window clean and, inside a
slice, sets the parser to discard the rest of it up to its end mark. The
parser takes no word in that cycle. ``d_bits_wait`` is registered in the
parser (``bits_wait``), so a cut follows the hold by one cycle. A
configuration packet that finds a slice in progress, or finds
``bits_wait`` set while the window holds no end, ends that slice at the
last bit delivered (``cut_off``, which raises ``pk_force_end`` unless the
parser is discarding).

Header queue
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``hq_free[3:0]``
     - queue
     - registered count of entries neither filled nor claimed
   * - ``d_hdr_claim``
     - core
     - a ``hdr`` leaves D this cycle (only while ``hq_free`` is above 0)
   * - ``m_hdr_valid``, ``m_hdr_data[31:0]``
     - core
     - the ``hdr`` word in M
   * - ``pk_status_valid``, ``pk_status_data[31:0]``
     - parser
     - a status reply, claimed and written in one cycle, only while
       ``hq_free`` is at least 2
