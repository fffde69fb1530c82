Jambolan-VLD interface
======================

Jambolan-VLD has one input stream, which carries the bitstream and every
configuration and status request as packets, and two output streams, one
for coefficients and one for macroblock headers and status replies. This
document gives what is seen at the ports and in the program-visible
registers. The instruction set and the packet format are in the
specification. Revision A1 and revision B, which is built on it, differ
from revision A at the ports only in bit 26 of the status reply, as the
specification's "Status reply" section gives.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget (func)
   * - ``in_data``
     - 32
     - in
     - ``clk_stream``
     - 5.0 ns input delay
   * - ``in_valid``
     - 1
     - in
     - ``clk_stream``
     - 5.0 ns input delay
   * - ``in_ready``
     - 1
     - out
     - ``clk_stream``
     - 5.0 ns output delay
   * - ``coef_data``
     - 64
     - out
     - ``clk_core``
     - 3.4 ns output delay
   * - ``coef_block``
     - 5
     - out
     - ``clk_core``
     - 3.4 ns output delay
   * - ``coef_last``
     - 1
     - out
     - ``clk_core``
     - 3.4 ns output delay
   * - ``coef_valid``
     - 1
     - out
     - ``clk_core``
     - 3.4 ns output delay
   * - ``coef_ready``
     - 1
     - in
     - ``clk_core``
     - 3.4 ns input delay
   * - ``hdr_data``
     - 32
     - out
     - ``clk_core``
     - 3.8 ns output delay
   * - ``hdr_status``
     - 1
     - out
     - ``clk_core``
     - 3.8 ns output delay
   * - ``hdr_valid``
     - 1
     - out
     - ``clk_core``
     - 3.8 ns output delay
   * - ``hdr_ready``
     - 1
     - in
     - ``clk_core``
     - 3.8 ns input delay
   * - ``clk_core``
     - 1
     - in
     -
     - 8.474 ns period
   * - ``clk_stream``
     - 1
     - in
     -
     - 10.0 ns period
   * - ``rst_core_n``, ``rst_stream_n``
     - 1
     - in
     - asynchronous
     -
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static in func
     - 0 in func, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - shift at 40 ns
     - 10.0 ns in scan shift

The input stream, the clocks, resets and test ports are on the south and
west edges and the outputs on the east edge, as the specification's floorplan
gives. Every output is driven straight from a flip-flop.

Handshakes
----------

All three streams use valid and ready. A word is transferred on a rising
edge of the stream's clock where both are high. While ``valid`` is high
and ``ready`` is low, the outputs hold their data and ``valid`` stays high.
``in_ready`` does not depend on ``in_valid`` in the same cycle, and
``coef_valid`` and ``hdr_valid`` do not depend on ``coef_ready`` and
``hdr_ready`` in the same cycle. The input stream accepts a word every
cycle while the FIFO has room (512 words).

When nothing is read, ``in_ready`` falls after the edge at which the
FIFO's 512th word is written and stays low until a word is read. A word
that the port takes at that same edge waits in the skid buffer, so the
port takes exactly 513 words past those that the read side holds when
``in_valid`` is high throughout, and none once the FIFO is full. The read
side holds the word that the parser waits on, in the parser's register,
and the next word at the FIFO's read port. A configuration packet that
waits behind a running core therefore lets in 515 words, counted from its
header.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - either reset port falls
     - at once and without a clock: ``in_ready``, ``coef_valid`` and
       ``hdr_valid`` fall, and both domains are in reset
   * - the reset port rises, the other high
     - ``clk_stream`` domain leaves reset on the second ``clk_stream`` edge
       and ``clk_core`` domain on the second ``clk_core`` edge;
       ``in_ready`` rises on the third ``clk_stream`` edge at the earliest
   * - a reset is shorter than 40 ns
     - not allowed
   * - after any reset
     - the core is halted and the loop stack is empty; the parser discards
       words until it has seen a run of 256 idle words; the program memory,
       task table, parameter memory and nonzero-count memory are undefined
       and must be loaded again

No transfer completes on any port while either domain is in reset. A
word that the source offers in the first cycle after a reset ends waits
until ``in_ready`` rises. Words that the source sent before a reset and
that had not reached the core are lost, and the source must resend from a
packet boundary after its idle run.

Program-visible state
---------------------

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Reset
     - Read by
   * - register file
     - ``RF_DEPTH`` x 32 (26 in this build), ``r0`` reads zero
     - undefined
     - instructions
   * - program memory
     - 1,024 x 64; bundle addresses are taken modulo 1,024, so bundle 0
       follows bundle 1,023
     - undefined
     - fetch
   * - loop stack, written by ``LOOP`` packets and ``loop``
     - 4 levels of start, end and a 16-bit count
     - empty
     - fetch
   * - task table
     - 32 x 10
     - undefined
     - ``task``
   * - parameter memory
     - 256 x 32
     - undefined
     - ``ldp``
   * - nonzero-count memory
     - 256 x 64
     - undefined
     - ``ldnl``, ``ldnh``
   * - bitstream error flag
     - 1, sticky
     - 0
     - status reply bit 31
   * - truncation flag (revisions A1 and B)
     - 1, sticky
     - 0
     - status reply bit 26
   * - illegal-bundle flag
     - 1, sticky
     - 0
     - status reply bit 30
   * - length error flag
     - 1, sticky
     - 0
     - status reply bit 29
   * - discarded-word count
     - 16, saturating
     - 0
     - status reply bits 15:0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - both slots write one register in a bundle
     - slot 1's value is kept
   * - both slots load or store one memory in a bundle
     - slot 0's access takes place; slot 1's is suppressed, its
       destination is not written, and the illegal-bundle flag is set
   * - a store and a load of one address in successive bundles
     - the load returns the stored value
   * - a register specifier at or above ``RF_DEPTH``
     - reads zero; a write to it is dropped before any later bundle can
       see it; the illegal-bundle flag is set
   * - a slot-0 instruction in slot 1, or an unused opcode
     - executes as ``nop``; the illegal-bundle flag is set
   * - a status reply and a ``hdr`` word enter the header queue in one
       cycle
     - the status reply leaves first
   * - a status reply and a ``hdr`` with one free entry in the queue
     - the ``hdr`` takes the entry and the reply waits, because the parser
       claims only while two entries are free
   * - ``PROG``, ``LOOP``, ``TASK`` or ``START`` while the core runs
     - waits at the parser until the core is halted or in ``sync``, unless
       it ends a slice as the rows below give
   * - ``PROG`` write and a fetch
     - cannot meet, since fetch is stopped while the parser writes
   * - ``LOOP`` packet and a ``loop`` instruction
     - cannot meet, for the same reason
   * - ``STATUS`` inside an unfinished slice
     - answered at once, in any core state
   * - ``STATUS`` after the last packet of a slice
     - answered once the core is halted or in ``sync``: at once for a slice
       that arrived while the core was halted, otherwise once the program
       has left the slice with ``sync`` or ``halt``
   * - ``STATUS`` after ``START``, after a ``BITS`` packet of length 0
       without the end mark, or after ``sync`` or ``halt``, before the next
       slice's first ``BITS`` packet, with no slice ahead of it that the
       program has not left
     - answered at once, in any core state; the ``BITS`` packets behind it
       then reach the core
   * - a configuration packet before the slice's end mark
     - the slice ends at the last bit delivered, the bitstream error flag
       and, in revisions A1 and B, the truncation flag are set, and the
       packet waits for ``sync`` or ``halt``; revision A sets no flag when
       the program has already left the slice with ``sync`` or ``halt``
   * - a configuration packet while the started core holds in D for the
       bits of a slice whose first ``BITS`` packet has not reached the
       parser
     - the slice ends with no bits delivered, so the instruction reads
       zeros past the end; the bitstream error flag and, in revisions A1
       and B, the truncation flag are set, and the packet waits for
       ``sync`` or ``halt``; the ``BITS`` packets behind it then form the
       next slice
   * - a configuration packet while the core runs and does not wait for
       bits, with no slice in progress
     - waits at the parser until the core is halted or in ``sync``, and
       ends the slice as the row above gives if the core comes to hold in
       D for bits while it waits
   * - ``halt`` inside a slice
     - the bits left in the window are dropped and the parser discards the
       rest of the slice's data up to its end mark, so the packets behind
       the slice reach the parser
   * - a slice after one that the program ended with ``halt``
     - enters the window while the core is halted, and the program of the
       next ``START`` packet reads it from its first bit
   * - the FIFO is full
     - ``in_ready`` is low until a word is read, after the count that
       "Handshakes" gives
   * - the FIFO pointers wrap
     - no effect on the data, since the pointers carry one extra bit
   * - ``cmb`` while the other coefficient bank is still being sent
     - the core holds ``cmb`` until the bank is sent
   * - a 33rd ``bput`` in one bank
     - dropped; the illegal-bundle flag is set
   * - a fifth nested ``loop``
     - runs its body once without a level; the illegal-bundle flag is set
   * - a code that is not in its table
     - the bitstream error flag is set and the result is as the
       specification's "Bitstream instructions" section gives
   * - bits read past the slice's end
     - they read as zero, and the bitstream error flag and, in revisions
       A1 and B, the truncation flag are set
   * - a status reply and an event that sets a sticky flag in one cycle
     - the reply shows the flag's old value, and the next reply shows it
       set

Output order
------------

Header words leave in the order in which they enter the queue.
Coefficient words leave in the order of the ``bput`` instructions, each
block as four words, row 0 first, and ``coef_last`` marks the last word of
each bank. The two output streams are independent: the order between a
header word and a coefficient word is free.
