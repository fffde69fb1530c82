Jambolan-VLD specification
==========================

Jambolan-VLD is the CAVLC entropy-decode processor of an H.264 Baseline
decoder. It takes slice data as RBSP on a 32-bit stream, decodes the
macroblock layer of I and P slices under the control of a program, and
sends the coefficients of each 4x4 block to the inverse transform and the
macroblock headers to prediction. The core is a dual-issue VLIW processor
with a six-stage pipeline, a bitstream unit that decodes one
variable-length symbol per cycle, and a coefficient assembler. It is built
in IHP SG13G2 for 118 MHz as one flat block named ``jambolan_vld``.

The port-level behaviour that verification needs is in the interface
document. This document gives the instruction set, the packet format, the
pipeline, the memories and the derivation of the main sizes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Use
   * - ``clk_core``
     - clock port
     - 8.474 ns (118.0 MHz)
     - core, fetch, single-port SRAMs, FIFO read port
   * - ``clk_stream``
     - clock port
     - 10.0 ns (100 MHz), asynchronous to ``clk_core``
     - input stream, FIFO write port
   * - ``rst_core_n``
     - reset port
     - active low
     - asserts both domains asynchronously
   * - ``rst_stream_n``
     - reset port
     - active low
     - asserts both domains asynchronously
   * - ``func``
     - mode
     - both clocks at speed, ``test_mode`` = 0, ``scan_en`` = 0
     -
   * - ``shift``
     - mode
     - 40 ns on both clock ports, ``test_mode`` = 1, ``scan_en`` = 1
     -

Either reset port asserts the reset of both domains at once, without a
clock. Each domain releases its reset through its own two-stage
synchronizer, so the two domains leave reset up to three cycles of the
slower clock apart. While ``test_mode`` is 1 the synchronizers are
bypassed and each domain takes its own port directly.

A reset must be held low for at least 40 ns, which is four cycles of
``clk_stream`` and more than four cycles of ``clk_core``. That covers the
two synchronizer stages of each domain and the SRAM output registers.
``in_ready`` is low from the asserting edge until three ``clk_stream``
edges after the release, and no handshake completes on any port while
either domain is in reset. ``clk_core`` must run faster than
``clk_stream``, as at the rated periods, so that the core domain leaves
reset before ``in_ready`` can rise.

A reset clears the FIFO, the window, the packet parser, the pipeline, the
header queue and both coefficient banks, and empties the loop stack. The
core is halted after reset. The program memory and the task table are not
cleared, but their contents are undefined after any reset, because a reset
asserted asynchronously can change an SRAM address within the macro's hold
window. The host must load the program and the task table again before the
start packet. The parameter and nonzero-count memories are likewise undefined
and are initialized by the program.

Ports
-----

The ports, their clocks and budgets are listed in the interface document.
Every output comes straight from a flip-flop. Every input goes into a
flip-flop or a two-entry skid buffer, and a ``ready`` input reaches only
the control of its skid buffer. A transfer takes place on a rising edge
where ``valid`` and ``ready`` are both high.

Packets
-------

Everything that enters the block arrives as packets on the input stream
and passes through the FIFO. A packet is a header word and up to 255
payload words.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - sync code, 0xA5
   * - 23:20
     - type
   * - 19:8
     - argument
   * - 7:0
     - payload length in words

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Argument
     - Payload
   * - 1
     - ``BITS``
     - bit 11: last packet of the slice data; bits 4:0: valid bits in
       the packet's last word, with or without the end mark, 0 for 32
     - RBSP, first bit in bit 31 of the first word
   * - 2
     - ``PROG``
     - bits 9:0: first bundle address
     - two words a bundle, slot 0 first
   * - 3
     - ``LOOP``
     - bits 1:0: first entry
     - two words an entry: ``{end, start}`` in bits 19:10 and 9:0, then
       the count in bits 15:0. Each entry becomes the level of its index
       in the loop stack, and the stack then holds the levels up to the
       last entry written. A packet of length 0 at entry 0 empties the
       stack. Entries past 3 wrap to entry 0.
   * - 4
     - ``TASK``
     - bits 4:0: first entry
     - one word an entry, routine address in bits 9:0. Entries past 31
       wrap to entry 0.
   * - 5
     - ``STATUS``
     - none
     - none; one reply word goes onto the header port
   * - 6
     - ``START``
     - bits 9:0: start address
     - none

The word 0x0000_0000 is the idle word. Between packets the source may send
idle words, which the parser drops. Any other header whose sync code is
wrong, and any header of an unknown type (0 and 7 to 15), is counted as a
discarded word, and the parser then drops the payload that its length
gives when the sync code is right and drops only the word when it is not.

After any reset the parser is out of step with the source, because the
source is not reset with the block. It discards every word until it has
seen a run of at least 256 idle words, and counts the discarded non-idle
words in status. The source must send at least 256 idle words after each
reset that it asserts, and before its first packet. Because no payload is
longer than 255 words, such a run ends only at a packet boundary, so no
payload word can be taken for a header.

A ``BITS`` packet with a length of 0 carries no bits. With the end mark it
ends the slice in progress at the last bit delivered, or is a slice of no
bits when none is in progress. It sets no error flag by itself. A ``PROG`` or ``LOOP``
packet with an odd length ignores its last word and counts a length error.
``STATUS`` and ``START`` packets with a payload drop it and count a length
error.

Ordering of packets
~~~~~~~~~~~~~~~~~~~

Bitstream words pass to the window in packet order. ``PROG``, ``LOOP``,
``TASK`` and ``START`` packets take effect only while the core is halted or
waiting in ``sync``, so that they never overtake the bitstream ahead of
them and program writes never meet a fetch. A ``STATUS`` packet that
follows the last packet of a slice's data waits while the core runs, until
the program has left that slice with ``sync`` or ``halt``, so that its reply
covers every symbol of that slice. While the core is halted or in ``sync``
it is answered at once. Every other ``STATUS`` packet is answered as soon as it
reaches the parser, in any core state, because the core may be waiting for
bits that lie behind it. This covers a ``STATUS`` packet inside a slice,
where the slice's last packet has not reached the parser yet, and one that
arrives after ``START``, after a ``BITS`` packet of length 0 without the
end mark, or after ``sync`` or ``halt``, before the next slice's first
``BITS`` packet, with no slice ahead of it that the program has not left.

A configuration packet (``PROG``, ``LOOP``, ``TASK`` or ``START``) that
arrives before the end mark of the slice in progress ends that slice: the
parser marks the end of the slice's data at the last bit delivered, sets
the bitstream error flag, and the packet waits for ``sync`` or ``halt`` as
usual. A slice that was cut off upstream therefore ends with an error and
no hang. The same holds for a slice that has not begun: a configuration
packet that reaches the parser while the started core holds in D for bits,
with no slice in progress, ends that slice with no bits delivered. A slice
whose packets were all lost upstream therefore ends in the same way. A
configuration packet that arrives while the core runs without waiting for
bits waits at the parser, and ends the slice only if the core comes to
hold in D for bits while it waits.

This holds too when the program has already left the slice with ``sync``
or ``halt`` and the parser is discarding the rest of its data. Revision A
sets no flag in that case. Revisions A1 and B set the bitstream error flag
and the truncation flag.

Status reply
~~~~~~~~~~~~

The reply is one word on the header port with ``hdr_status`` high.
Revision A1 reports the truncation flag in bit 26. Revision B is built on
A1's layout and reports it as well.

.. list-table::
   :header-rows: 1

   * - Bits
     - Revision A
     - Revisions A1 and B
   * - 31
     - bitstream error flag (sticky)
     - bitstream error flag (sticky)
   * - 30
     - illegal-bundle flag (sticky)
     - illegal-bundle flag (sticky)
   * - 29
     - length error flag (sticky)
     - length error flag (sticky)
   * - 28
     - core halted
     - core halted
   * - 27
     - core waiting in ``sync``
     - core waiting in ``sync``
   * - 26
     - reserved, 0
     - truncation flag (sticky)
   * - 25:16
     - reserved, 0
     - reserved, 0
   * - 15:0
     - discarded words since the last reply, saturating
     - discarded words since the last reply, saturating

The bitstream error flag has the same meaning in every revision. It is set
by each error that "Bitstream instructions" gives, bits read past the end
of the slice's data among them, and by a configuration packet that ends a
slice before its end mark.

The truncation flag is set by the two events that cut a slice short:

* a bitstream instruction that reads bits past the end of the slice's data,
* a configuration packet that ends a slice before its end mark.

Both events set the bitstream error flag too. An instruction reads past the
end when the bits that it consumes run past it, and this includes the fixed
count that an invalid code consumes. Bits that an instruction only looks
ahead at do not count. A code that is not in its table, or any other error
inside the slice's data, sets the bitstream error flag alone.

A reply clears the sticky flags and the discard count that it reports. An
event in the cycle of a reply sets its flag again after the clear, so the
reply shows the old value and the next reply shows the new one.

Instruction set
---------------

A bundle is 64 bits. Slot 0 is bits 63:32 and slot 1 is bits 31:0. Both
slots issue together. Control, bitstream, header and assembler
instructions are legal only in slot 0. Slot 1 takes ALU, load and store
instructions.

.. list-table:: Slot formats
   :header-rows: 1

   * - Format
     - 31:26
     - 25:20
     - 19:14
     - 13:8
     - 7:0
   * - R
     - op
     - rd
     - ra
     - rb
     - 0
   * - I
     - op
     - rd
     - ra
     - imm14 (13:0)
     -
   * - U
     - op
     - rd
     - imm20 (19:0)
     -
     -
   * - S (store)
     - op
     - rs
     - ra
     - imm14 (13:0)
     -
   * - B (branch)
     - op
     - ra
     - rb
     - target (9:0)
     -

Register fields are six bits wide. The register file holds ``RF_DEPTH``
registers (26 in this build). ``r0`` always reads zero and is never
written. A specifier at or above ``RF_DEPTH`` reads zero, is not written,
and sets the illegal-bundle flag. Decode clears the write enable of such a
destination before the hazard and bypass compares, so that no later bundle
sees its value. Fields that an instruction does not use are ignored.
When both slots of a bundle write one register, slot 1's value is kept.

An encoding that is not listed, and a slot 0 instruction placed in slot 1,
sets the illegal-bundle flag and executes as ``nop``.

.. list-table:: Opcodes
   :header-rows: 1

   * - Op
     - Name
     - Slots
     - Operation
   * - 0x00
     - ``nop``
     - both
     -
   * - 0x01
     - ``add rd, ra, rb``
     - both
     - rd = ra + rb
   * - 0x02
     - ``sub``
     - both
     - rd = ra - rb
   * - 0x03
     - ``and``
     - both
     - rd = ra & rb
   * - 0x04
     - ``or``
     - both
     - rd = ra | rb
   * - 0x05
     - ``xor``
     - both
     - rd = ra ^ rb
   * - 0x06
     - ``sll``
     - both
     - rd = ra << rb[4:0]
   * - 0x07
     - ``srl``
     - both
     - logical right shift by rb[4:0]
   * - 0x08
     - ``sra``
     - both
     - arithmetic right shift by rb[4:0]
   * - 0x09
     - ``slt``
     - both
     - rd = (ra < rb), signed
   * - 0x0A
     - ``sltu``
     - both
     - rd = (ra < rb), unsigned
   * - 0x0B
     - ``min``
     - both
     - signed minimum
   * - 0x0C
     - ``max``
     - both
     - signed maximum
   * - 0x0D
     - ``clip``
     - both
     - rd = 0 if ra < 0, rb if ra > rb, else ra (signed)
   * - 0x0E
     - ``abs rd, ra``
     - both
     - rd = abs(ra); 0x8000_0000 stays as it is
   * - 0x0F
     - ``seq``
     - both
     - rd = (ra == rb)
   * - 0x10
     - ``addi rd, ra, imm``
     - both
     - rd = ra + sign-extended imm14
   * - 0x11
     - ``andi``
     - both
     - zero-extended imm14
   * - 0x12
     - ``ori``
     - both
     - zero-extended imm14
   * - 0x13
     - ``xori``
     - both
     - zero-extended imm14
   * - 0x14
     - ``slli``
     - both
     - shift by imm[4:0]
   * - 0x15
     - ``srli``
     - both
     - shift by imm[4:0]
   * - 0x16
     - ``srai``
     - both
     - shift by imm[4:0]
   * - 0x17
     - ``slti``
     - both
     - rd = (ra < sign-extended imm14), signed
   * - 0x18
     - ``seqi``
     - both
     - rd = (ra == sign-extended imm14)
   * - 0x19
     - ``lui rd, imm20``
     - both
     - rd = imm20 << 12
   * - 0x20
     - ``ldp rd, imm(ra)``
     - both
     - load the parameter memory at (ra + imm)[7:0]
   * - 0x21
     - ``stp rs, imm(ra)``
     - both
     - store rs to the parameter memory
   * - 0x22
     - ``ldnl rd, imm(ra)``
     - both
     - load bits 31:0 of a nonzero-count word
   * - 0x23
     - ``ldnh rd, imm(ra)``
     - both
     - load bits 63:32 of a nonzero-count word
   * - 0x24
     - ``stnl rs, imm(ra)``
     - both
     - store rs to bits 31:0, leaving 63:32
   * - 0x25
     - ``stnh rs, imm(ra)``
     - both
     - store rs to bits 63:32, leaving 31:0
   * - 0x28
     - ``beq ra, rb, target``
     - 0
     - branch if equal
   * - 0x29
     - ``bne``
     - 0
     - branch if not equal
   * - 0x2A
     - ``blt``
     - 0
     - branch if less, signed
   * - 0x2B
     - ``bge``
     - 0
     - branch if greater or equal, signed
   * - 0x2C
     - ``jmp target``
     - 0
     - jump
   * - 0x2D
     - ``jal rd, target``
     - 0
     - rd = address of the next bundle, then jump
   * - 0x2E
     - ``jr ra``
     - 0
     - jump to ra[9:0]
   * - 0x2F
     - ``task ra``
     - 0
     - jump to task table entry ra[4:0] and clear the loop stack
   * - 0x30
     - ``loop ra, end``
     - 0
     - run the bundles from the next one to ``end`` ra times
   * - 0x31
     - ``sync``
     - 0
     - end of slice: wait for the parser
   * - 0x32
     - ``halt``
     - 0
     - stop until a ``START`` packet
   * - 0x33
     - ``hdr ra``
     - 0
     - put ra into the header queue
   * - 0x34
     - ``ue rd``
     - 0
     - ue(v), codes up to 32 bits
   * - 0x35
     - ``se rd``
     - 0
     - se(v), codes up to 32 bits
   * - 0x36
     - ``getb rd, n``
     - 0
     - read imm[5:0] bits, first bit most significant; above 32 reads 32
       and sets the error flag
   * - 0x37
     - ``getbr rd, ra``
     - 0
     - read ra[5:0] bits; above 32 reads 32 and sets the error flag
   * - 0x38
     - ``clz rd``
     - 0
     - count and consume leading zeros and the one after them
   * - 0x39
     - ``mrbsp rd``
     - 0
     - rd = more_rbsp_data()
   * - 0x3A
     - ``ctok rd, ra, cat``
     - 0
     - coeff_token with nC = ra and block category imm[2:0]
   * - 0x3B
     - ``lvl``
     - 0
     - next level of the block
   * - 0x3C
     - ``tzero``
     - 0
     - total_zeros of the block
   * - 0x3D
     - ``runb``
     - 0
     - next run_before, and place one level
   * - 0x3E
     - ``bput blk``
     - 0
     - write the 4x4 buffer to the coefficient bank with tag imm[4:0]
   * - 0x3F
     - ``cmb``
     - 0
     - end of the macroblock's coefficients: hand the bank to the port

Bundle addresses
~~~~~~~~~~~~~~~~

Bundle addresses are 10 bits wide and are taken modulo 1,024. In
sequential fetch the bundle after 1,023 is bundle 0. The same rule gives a
loop's start, the bundle after a zero-count ``loop`` or a finished level
(end + 1), and ``jal``'s link. A ``loop`` at bundle 1,023 therefore
starts its body at bundle 0, a zero-count ``loop`` whose end is 1,023 goes
on at bundle 0, and ``jal`` at bundle 1,023 links 0. A loop's end is compared for equality, so a body
may run over the wrap, from a start near 1,023 to an end near 0. Branch,
jump, ``jr``, ``task`` and ``START`` targets are 10-bit values and need no
rule. Bundles 0 to 511 lie in program bank 0 and 512 to 1,023 in bank 1,
and nothing at the ports shows which bank a bundle came from.

Result latencies
~~~~~~~~~~~~~~~~

ALU results, including ``jal``'s link, reach both slots of the next bundle.
Loaded data and bitstream values (``ue``, ``se``, ``getb``, ``getbr``,
``clz``, ``mrbsp``, ``ctok``) are ready at the end of M, so a bundle that
reads one in the next bundle holds in D for one cycle. Branches, ``jr``,
``task``, ``loop``, ``sync`` and ``halt`` resolve in E and squash the three
younger bundles. There are no delay slots.

Loads and stores
~~~~~~~~~~~~~~~~

The address is (ra + imm14)[7:0]. A store and a later load of the same
address see the stored value. When both slots of a bundle access the same
memory, slot 1's access is suppressed and the illegal-bundle flag is set;
slot 1's destination is then not written.

Loops
~~~~~

The loop stack has four levels, and each holds a start address, an end
address and a remaining count. ``loop ra, end`` resolves in E, where its
count is read through the bypass. A count of zero jumps to ``end`` + 1.
Otherwise a level is pushed with start = the next bundle and the count,
and fetch restarts at the next bundle. Start, end and end + 1 are bundle
addresses modulo 1,024, as "Bundle addresses" gives. The set-up costs the
branch penalty once, and each iteration costs nothing. A body of one
bundle is allowed. Counts are 16 bits; a register value above 65,535 runs
65,535 times.

When fetch reaches the end address of the innermost level, the level
repeats from its start while its count is above one and is popped
otherwise. When a popped level's end is also the end of the next outer
level, that level is checked in the same cycle, and so on for all four.

A fifth ``loop`` while four levels are active sets the illegal-bundle flag
and runs its body once, without a level. A fifth loop with a count of zero
sets the illegal-bundle flag and jumps to end + 1. A branch out of a loop
leaves the level active. ``task`` clears every level. ``START`` and
``halt`` leave the loop stack as it is. A branch, ``jr``, ``task``,
``sync`` or ``halt`` in a loop's last bundle counts that iteration, and
its target is fetched next.

Fetch runs on a speculative copy of the loop stack. A committed copy
advances when a bundle that ended an iteration enters E. Every squash
restores the speculative copy from the committed one, so squashed fetches
never consume iterations.

``sync`` and ``halt``
~~~~~~~~~~~~~~~~~~~~~

``sync`` resolves in E. It squashes the younger bundles, stops fetch,
drops the bits left in the window, and lets the parser discard any words
left in the slice's data up to its end mark. The parser then carries out
the configuration and status packets that follow. The core leaves ``sync``
when the parser reaches a ``BITS`` packet, and fetches the bundle after
``sync``, or when the parser reaches a ``START`` packet, and fetches its
address. A slice is in progress from the cycle in which its first ``BITS``
packet reaches the parser, read or not. A sync with no slice in progress
waits for the next ``BITS`` packet. After ``START`` a program reads from
its first slice before any sync.

``halt`` resolves in E and stops fetch until a ``START`` packet. It ends
the slice in progress as ``sync`` does: the bits left in the window are
dropped, and the parser discards the rest of the slice's data up to its
end mark. A program started after a ``halt`` inside a slice therefore
finds the window empty and reads from the first bit of the next slice
whose first ``BITS`` packet reaches the parser. A slice that arrives while
the core is halted, with no ``halt`` after it, waits in the window for the
program that the next ``START`` packet starts.

A bundle that holds in D is never released early by the parser.

Bitstream instructions
----------------------

The window holds up to 64 bits of the slice's data, and the next 32-bit
word waits beside it. A bitstream instruction holds in D until enough bits
are in the window for its longest code, or the end of the slice's data lies
within the valid bits. The parser reads one FIFO word a cycle, packet
headers included, so symbols that take a whole word each lose one cycle at
each packet header.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Longest code (bits)
   * - ``ue``, ``se``, ``clz``, ``getbr``, ``mrbsp``
     - 32
   * - ``getb rd, n``
     - n
   * - ``ctok``
     - 16
   * - ``lvl``
     - 28
   * - ``tzero``
     - 9
   * - ``runb``
     - 11

Bits past the end of the slice's data read as zero and set the bitstream
error flag.

``ue`` and ``se`` decode Exp-Golomb codes of up to 15 leading zeros, so
values up to 65,534 for ``ue``. A longer code sets the error flag, returns
0xFFFF_FFFF and consumes 32 bits. Longer values (idr_pic_id up to 65,535,
the HRD's bit rates) are read in two steps: ``clz`` consumes the zeros and
the one and returns their count n, and ``getbr`` reads the n info bits, so
value = 2^n - 1 + bits. ``clz`` with 32 zeros returns 32, consumes them
and sets the error flag.

``mrbsp`` returns 1 if any bit other than the stop bit and the alignment
zeros remains before the end of the slice's data. The slice's last packet
gives the end, and the last one bit before it is the stop bit. It returns
1 while the end is more than 32 bits away.

Residual blocks
~~~~~~~~~~~~~~~

``ctok rd, ra, cat`` starts a block: it clears the 4x4 buffer, decodes
coeff_token with nC from ra (signed), and returns TotalCoeff in rd[4:0] and
TrailingOnes in rd[9:8]. The category sets the number of coefficients and
the first scan position.

.. list-table::
   :header-rows: 1

   * - cat
     - Block
     - maxNumCoeff
     - First position
     - nC
   * - 0
     - Intra16x16 DC
     - 16
     - 0
     - ra
   * - 1
     - Intra16x16 AC
     - 15
     - 1
     - ra
   * - 2
     - Luma 4x4
     - 16
     - 0
     - ra
   * - 3
     - Chroma DC
     - 4
     - 0
     - -1, ra is not read
   * - 4
     - Chroma AC
     - 15
     - 1
     - ra

nC selects the table as in H.264 clause 9.2.1: 0 and 1, 2 and 3, 4 to 7,
8 and above (6-bit fixed code), and -1 for chroma DC. A negative nC other
than -1 is taken as 0. A TotalCoeff above maxNumCoeff, or a code that is
not in the table, sets the error flag and gives TotalCoeff = 0 and
TrailingOnes = 0 after consuming 16 bits.

The program then issues TotalCoeff ``lvl`` instructions (usually in a
``loop``), one ``tzero`` and TotalCoeff ``runb`` instructions. ``lvl``
decodes a trailing-one sign or a level_prefix and level_suffix, with
suffixLength kept in the unit as clause 9.2.2.1 gives. ``tzero`` decodes
total_zeros by the 4x4 or the chroma DC table, reads nothing when
TotalCoeff is 0 or maxNumCoeff, and sets the error flag if total_zeros
exceeds maxNumCoeff - TotalCoeff. Each ``runb`` takes the next level in
decode order, places it at the current scan position, reads run_before
while zerosLeft is above zero and it is not the last level, and steps the
position back by the run plus one. Levels are stored as 16-bit two's
complement, cut to their low 16 bits.

Scan position k of a 4x4 block goes to raster position zigzag(k):
0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15. A chroma DC block
places position k at raster position k (row 0). Extra ``lvl`` or ``runb``
instructions beyond TotalCoeff set the error flag and change nothing.

``bput blk`` writes the buffer, four rows of four coefficients, into the
current coefficient bank as four words tagged ``blk``. Up to 32 blocks fit
in a bank; a 33rd sets the illegal-bundle flag and is dropped. ``cmb``
closes the bank, hands it to the coefficient port, and switches the
assembler to the other bank. It holds in D while that bank is still being
sent. A ``cmb`` on a bank with no blocks sends nothing.

Coefficient output
------------------

A bank leaves as its blocks in the order they were put, four words each,
row 0 first. ``coef_data[15:0]`` holds column 0 of the row and
``coef_data[63:48]`` column 3. ``coef_block`` gives the block's tag on
each of its words, and ``coef_last`` marks the last word of the bank.

Header output
-------------

``hdr ra`` puts the value of ra into an eight-entry header queue, which
sends it on the header port with ``hdr_status`` low. Status replies share
the queue. D holds a ``hdr`` while the queue has no free entry for it,
counting the entries that bundles in E and M and a status reply in
progress have claimed, because E and M never stall. The parser claims an
entry for a reply only while at least two are free, so that a ``hdr``
leaving D in the same cycle still has one. Words leave in the order in
which they enter the queue, a ``hdr`` word in M and a reply in the cycle
that it is claimed. When both enter in one cycle, the reply goes first.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - next PC from sequence (modulo 1,024), loop end, redirect or
       ``task``; program memory address
   * - F2
     - program memory read; both banks' outputs captured beside the macros
   * - D
     - bank select, decode of both slots, register file read, hazard check
       and hold
   * - E
     - bypass muxes, both ALUs, branch, ``task`` and ``loop`` resolution,
       load/store address, symbol length and window shift
   * - M
     - data memory access, symbol value, coefficient assembler write
   * - W
     - register file write

Holds originate only in D, from registered state: an operand not ready, too
few bits for a bitstream instruction, no room in the header queue or the
coefficient bank for everything in flight, and a program memory write from
the parser, which holds F1 for one cycle. E, M and W never stall.

The bypass has six sources, the E/M, M/W and retire registers of both
slots. The retire register holds the value written into the register file
in the previous cycle, which the bundle then in D did not read. Each of the
four operands has a seven-input mux whose select is computed in D and
registered.

Latency from the FIFO
~~~~~~~~~~~~~~~~~~~~~

With the core waiting in D on a bitstream instruction and the window
short of bits, a word leaving the FIFO reaches a register in five cycles:

#. the word is read from the FIFO and captured in the parser's register,
#. it waits beside the window and merges at the end of the cycle, while D
   releases on the waiting word,
#. the instruction is in E and decodes its symbol,
#. the instruction is in M and finishes the value,
#. the instruction is in W and writes the register.

The requirement is six cycles at most.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Clock
     - Use
   * - Program
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - ``clk_core``
     - 1,024 bundles; address bit 9 selects the bank
   * - Parameters
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - ``clk_core``
     - parameter sets, slice-header fields, tables of the program
   * - Nonzero counts
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - ``clk_core``
     - bottom-edge counts of the macroblock row above
   * - Bitstream FIFO
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - write ``clk_stream``, read ``clk_core``
     - every input word
   * - Coefficients
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - ``clk_core``
     - ping-pong banks, 128 words of each used

The FIFO's pointers are Gray-coded and cross through two-stage
synchronizers. It is the only data crossing between the clocks.

Every SRAM output goes straight into a flip-flop placed at the macro. The
SRAM wrappers tie the BIST inputs low, tie ``A_DLY`` and ``B_DLY`` high, and
hold the memory enable low while ``scan_en`` is high.

Memory timing budgets
~~~~~~~~~~~~~~~~~~~~~

At the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns of uncertainty and
a scan flip-flop's setup of about 0.3 ns, the read paths are as follows.

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock to output (ns)
     - Read margin (ns)
     - Address budget
   * - 512x64 program banks
     - 6.4 to 6.7
     - about 0.9
     - redirect from E through the next-PC select, about 1 ns left after
       an early clock tap of up to 0.5 ns
   * - 512x32 FIFO read port
     - 6.4 to 6.7
     - about 0.9
     - read pointer register
   * - 256-word memories
     - 5.1 to 5.3
     - about 2.3
     - straight from the E-stage adder

The SRAM inputs have a negative setup and a hold of about 0.85 ns at the
slow corner. Their clock pins are tapped up to 0.5 ns ahead of the register
leaves, which helps both the reads and the input hold. The FIFO's write
clock is the exception (see "Clock trees"). Hold delay goes on
the short branches of an address net, not on the pin net. SRAM inputs are
repaired to 60 ps of hold margin already in revision A.

Clock gating
------------

A register that holds its value in most cycles is clocked through a clock
gate (``jvld_clock_gate``) that opens only in the cycles in which it
loads, and has no hold multiplexer. An array written at a run-time index
has one gate an entry, opened by the entry's own write enable. Every gate
is open while ``scan_en`` is high, and the asynchronous resets act on the
gated registers as on all others.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - The gate opens on
   * - register file, ``r1`` to ``r25``
     - one an entry
     - a write of the entry by either slot
   * - task table
     - one an entry
     - the entry's word of a ``TASK`` packet
   * - loop stack, speculative copy
     - one
     - a ``LOOP`` packet, a squash, or a fetch that reaches the end of a
       level
   * - loop stack, committed copy
     - one
     - a ``LOOP`` packet, ``task`` or ``loop`` in E, or a bundle that
       ended an iteration leaving D
   * - level store, 4x4 buffer
     - one an entry of each
     - ``ctok``, which clears every entry, or the entry's ``lvl`` or
       ``runb``
   * - block copy of the write engine
     - one
     - ``bput``
   * - block tags
     - one an entry of each bank
     - the ``bput`` that puts the entry's block
   * - header queue
     - one an entry
     - a ``hdr`` word or a status reply written into the entry
   * - spare word of the header port
     - one
     - a word that leaves the queue while the port stalls

The level and the block tag that feed the gated entries are held at zero
outside a ``lvl`` and a ``bput``. The D/E operand registers, which load in
most cycles, and the coefficient banks' output registers, which capture
the SRAM output in every cycle, are not gated.

Clock trees
-----------

Each clock has its own tree from its port on the south edge. The sinks
of ``clk_core`` are 4,453 flip-flops, 165 clock gates and six SRAM clock
pins, those of ``clk_stream`` 109 flip-flops and the FIFO's write clock.
The library allows a fanout of eight, so a leaf buffer drives at most
eight registers (``CTS_CLUSTER_SIZE``), which sets
the least number of leaves: about 560 for the free registers and at least
one for each clock gate, whose registers form a cluster of their own.
The trunk from the port to the far corner of the die, about 2 mm, is cut
by repeaters up to 500 um apart (``CTS_BUFFER_DISTANCE``), which keeps the
tree 9 to 12 cells deep. The tree aims at 0.15 ns of slew at the register
pins (``CTS_MAX_SLEW``), so the leaves are two- and four-drive cells; the
libraries' own aim of 84 ps took 40% more tree area for the same skew.
Registers behind a clock gate are balanced against the free ones by the
tree builder, within ``CTS_MAX_SKEW``.

Before the trees are built, ``clk_stream`` registers placed more than
300 um from the others (``STREAM_REACH``) are moved to them. Placement
leaves the stream reset synchronizer beside its port on the south edge,
1.7 mm from the rest of the domain. ``clk_stream`` is then built again on
its own, to 20 ps of skew (``CTS_STREAM_MAX_SKEW``). Its sinks sit beside
the FIFO, so the tighter limit costs no cells there.

After the trees are built, each ``clk_core`` SRAM clock pin is moved up
its own branch to a net 0.25 to 0.45 ns ahead of the mean register
arrival that still has a load free under the fanout limit, and back down
when it comes out over 0.5 ns ahead. Tree cells left without a load are
removed. The FIFO's write clock stays on its leaf of ``clk_stream``,
because a tap there set that tree's registers 11 ps further apart, and
its inputs take their hold from delay cells instead.

In release 1.1 the coefficient banks, the parameter memory and the FIFO's
read clock lead by 0.27 to 0.39 ns at the slow corner. The program banks
and the nonzero-count memory found no net with a free load on their
branches, because the tree fills its nets to the fanout limit, and stay
on their leaves 0.05 to 0.10 ns ahead. Their read paths still meet the
clock with the block's setup margin, and their inputs take more delay
cells for hold (171 at SRAM inputs, against 146 in release 1.0).

Test
----

Every flip-flop is replaced by ``sg13g2_sdfrbpq_1`` after the floorplan
and stitched by location after the first global placement. Chain 0 holds
the ``clk_stream`` domain and chains 1 to 7 the ``clk_core`` domain,
balanced within each domain. No chain crosses domains and none ends on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with the
test enable on ``scan_en``. ``test_mode`` bypasses the reset
synchronizers.

Spare cells
-----------

From release 1.2 revision A carries spare cells in its base layers, so
that a functional change can be made later in Metal1 to Metal5 alone. A
spare group is one run of abutting cells on a row:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a change
   * - ``sg13g2_inv_2``
     - 2
     - polarity, a weak delay
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any two-input function with the inverters
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a set or clear term on a held value
   * - ``sg13g2_mux2_1``
     - 3
     - a new source for a register input
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or parity bit
   * - ``sg13g2_buf_4``
     - 1
     - fanout to up to eight loads, or a hold delay
   * - ``sg13g2_antennanp``
     - 2
     - an antenna diode for a rerouted net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register, already clocked, reset and on ``scan_en``
   * - ``sg13g2_tielo``
     - 4
     - hold the 30 spare inputs low, eight to a tie

A change in the control and status logic usually needs a register, its
next-state gates and one multiplexer for each place the new value is
loaded, so each group holds three multiplexers, and the gates cover a
sticky flag or a small compare. The group is 65.8 um long (249 um2).

Groups stand on a 250 um grid over the die, and a second group stands
between the grid's points over the parser, header queue and bitstream
control (x 250 to 750 um, y 750 to 1,250 um), where placement puts that
logic and where status changes land. Each goes to the nearest row that
holds the whole group 30 um clear of any macro (``SPARE_CLEARANCE``), whose
pins turn onto the vertical layers beside it. Grid points on a macro, in
the keep-out or near the crowded corner east of the nonzero-count memory
are dropped. Every point of the standard-cell area must lie within 200 um
of a group (``SPARE_REACH``), so the rows left out of reach then get a
group each where it covers the most row length, which puts two groups in
each SRAM pin channel, on its middle rows. On A's outline the rules give
42 groups (33 on the grid, 9 for reach), 840 cells with their ties and
10,440 um2 of cells, 1.83% of revision A's cell area as laid out in run
56.

The groups are created and fixed (placement status ``FIRM``) at the start
of global placement, after the synthesis buffers are removed, so every
later step sees them as placed cells. Each group's four tie cells sit in
the run and drive its own inputs only, so no tie net leaves the group. The
spare flip-flop's ``CLK``, ``RESET_B`` and ``SCE`` are joined to
``clk_core``, the core reset and ``scan_en`` before the trees are built,
so it is a clocked register with a reset from the start, and the trees
buffer it like any other load. Its ``D`` and ``SCD`` are tied, its output
is open and the scan stitch skips it. Every spare but the flip-flops is
``dont_touch`` from its creation, and the flip-flops from the end of the
clock-tree build (the tree builder refuses a ``dont_touch`` sink), so no
repair resizes, buffers or removes a spare. The tie nets are
``dont_touch`` too. Spares are a class of their own in every cell count
and are left out of the planned size.

The project's own check (``make check-spares``) holds every group present
and whole, every spare input tied but the flip-flops' tree pins, which
must reach the roots of the ordinary ``clk_core`` flip-flops, every output
and diode pin open, no spare flip-flop on a chain, and the 200 um reach.
A metal change can name the spares that it used, which are then exempt
from the tie, open and chain rules.

No revision of this release uses a spare. A1 and A2 are laid out from
their patched copies by revision A's stages, settings, floorplan and pins,
and C1 and D1 from A2's copy by C's and D's stages and settings, so each
has a placement, clock tree, spare groups and mask set of its own. A1
departs from A's settings in two points: its tree stage sizes the drivers
of its SRAM clock pins up to ``sg13g2_buf_8`` (``SRAM_TAP_MIN_DRIVE``),
and it ends with C's last ECO stage on its routed layout. B and B1 are
revision B's ECO on A1's and A2's final layouts ("Steppings B1, C1 and
D1"). Up to release 1.8, A1, A2, B1, C1 and D1 were metal changes on
their bases' spares. Their change lists (``eco/a1``, ``eco/a2``,
``eco/b1``, ``eco/c1`` and ``eco/d1``) and plan scripts stay in the tree,
but they name instances and nets of the netlists from before the parser
mend of release 1.9, so they run only at commit e630ea1 (release 1.8).

Revision C
----------

Revision C is a faster grade of the block, for a chip that clocks the
decoder at 130 MHz (``clk_core`` at 7.692 ns). It has a full mask set of
its own and is built again from revision A1's function, that is, from the
patched sources that A1's equivalence proof uses. It takes revision A's
place in the chip. The outline, the keep-out, the pin order and positions,
the supply pins, the power grid plan, the scan ports and chains and the
modes are A's, and so is every target that the table below does not list.
The seven macros keep their sizes and places. Every cycle at the ports is
A1's, so the bench passes unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision C
     - Revision A
   * - ``clk_core``
     - 7.692 ns (130.0 MHz)
     - 8.474 ns (118.0 MHz)
   * - Clock uncertainty
     - 0.25 ns setup, 40 ps hold
     - the same
   * - On-chip variation
     - 5%
     - the same
   * - ``clk_stream``, shift clocks
     - 10.0 ns, 40 ns
     - the same
   * - Port budgets
     - 5.0 ns on the input stream, 3.4 ns on the coefficient port, 3.8 ns
       on the header port
     - the same, in ns
   * - Crossing and reset bounds, ``func`` and ``shift``
     - 7.692 ns
     - 8.474 ns
   * - Maximum transition
     - 1.5 ns
     - the same
   * - Cells as placed, spares left out
     - at most 35,000
     - about 32,000 planned
   * - Spare cells
     - A's rules (see "Spare cells") on C's own placement
     - 42 groups
   * - ``clk_core`` register skew, SRAM clock pins left out
     - at most 0.15 ns
     - the same

The functional and shift constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``) take the core period from one variable,
``core_period``, which is 8.474 ns unless it is set before they are read.
Revision C's constraints (``constraints/func_c.sdc`` and
``constraints/shift_c.sdc``) set it to 7.692 ns and then read A's files,
so the crossing and reset bounds are 7.692 ns in both modes. A's bounds
stay at 8.474 ns.

Build
~~~~~

The ``make c-*`` targets (``flow/rev_c.mk``) run revision A's stage
scripts in ``build/c`` on C's own copy of the sources. The copy in
``build/c/src`` is A1's patched copy with any patch of ``eco/c`` applied
on top, so ``rtl/`` stays as A was signed off. No patch of ``eco/c``
exists, because no read path of C has failed (see "Capture registers").
C's settings reach the stage scripts through variables whose defaults
leave A's results unchanged, and ``make check-base`` proves A's routed
database byte-identical to the digest recorded at its sign-off.

.. list-table::
   :header-rows: 1

   * - Setting
     - Revision C
     - Revision A
   * - Pins (``PIN_PLACEMENT``)
     - A's floorplan's, place for place
     - placed by the floorplan
   * - Placement density (``PLACE_DENSITY``)
     - 0.56
     - 0.58
   * - Congested gcell edges that may go on to detailed routing
       (``ROUTE_MAX_CONGESTED_EDGES``)
     - 8
     - 0
   * - SRAM clock lead windows (``SRAM_LEADS``)
     - one window for each macro (see "SRAM clock leads")
     - 0.25 to 0.45 ns for every pin, aim 0.40 ns, moved back down above
       0.5 ns
   * - Lead counted from (``LEAD_REFERENCE``)
     - mean arrival of the macro's capture registers (``capture``)
     - mean arrival of all registers of the clock (``clock``)
   * - A pin with no free net in its window on its own branch
       (``SRAM_TAP_ANYWHERE``)
     - takes the nearest such net of its tree
     - stays on its leaf
   * - Tree builder's skew limit (``CTS_MAX_SKEW``)
     - 0.05 ns
     - 0.15 ns
   * - Register leaves evened out after the tree (``CTS_LEAF_WINDOW``)
     - within 0.08 ns about the mean
     - not done
   * - ECO stage on the routed database
     - ``make c-eco`` (``flow/eco_c.tcl``)
     - none

C's pins are read from A's floorplan because the pin placer follows the
netlist, and C's netlist differs from A's. At 0.58 C's netlist left five
to nine gcell edges over the adjusted capacity east of the nonzero-count
memory, where the captured bundle turns north to the decoder. One edge
beside coefficient bank 0's south-west corner, where the macro's edge
halves a gcell, stays one track over at every density tried. Up to eight
congested edges are therefore passed to detailed routing, and the router's
violation count, which must be zero, is the check.

The tree builder stops at about 90 ps of skew of its own, and routing
adds to it. After the SRAM taps the clock tree stage therefore moves each
leaf of ``clk_core`` whose registers arrive more than 40 ps from the mean:
a late leaf by a stronger driver, or by hanging its driver higher up its
own branch or on the nearest net of the tree that is as early as the leaf
is late, and an early leaf by a weaker driver or a buffer in front of it.
A change stays where the leaf then lies within the window, or where the
spread of all leaves shrinks by more than 2 ps. The ECO stage does the same
on the routed database by resizing cells only, from each extreme leaf's
driver up to three cells of its branch, against the routing stage's
extraction, so that every wire and its parasitics stay as routed while the
arrivals are weighed. It then repairs any transition, load, hold or setup
miss that remains and routes the touched nets again.

SRAM clock leads
~~~~~~~~~~~~~~~~

Each macro's lead is counted from the mean clock arrival at the registers
that capture its read data, at the slow corner, and each macro has a window
of its own.

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock pin
     - Window (ns)
     - Aim (ns)
     - Moved back down above (ns)
   * - Program banks
     - ``A_CLK``
     - 0.7 to 0.9
     - 0.8
     - 0.9
   * - FIFO read port
     - ``B_CLK``
     - 0.6 to 0.9
     - 0.8
     - 0.9
   * - Coefficient banks, nonzero counts, parameters
     - ``A_CLK``
     - on their leaves
     -
     -
   * - FIFO write port
     - ``A_CLK``
     - on its leaf of ``clk_stream``
     -
     -

A path sees less lead than the tree gives, because 5% OCV acts on the
part of the clock path that the macro and its capture registers do not
share. The macro's branch is taken late (x1.05) and the capture branch
early (x0.95), less the credit for the common part. A pin that finds no
net with a load free in its window on its own branch takes the nearest
such net of the tree (``SRAM_TAP_ANYWHERE``), because the tree fills its
nets to the fanout limit. On C's layout of run 56 the tree stage gave the
taps below, with the lead counted at the tree stage's own estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Tap
     - Lead at the tap (ns)
   * - Program bank 0
     - ``clknet_5_4__f_clk_core``
     - 0.741
   * - Program bank 1
     - ``clknet_5_5_0_clk_core``
     - 0.850
   * - FIFO read port
     - ``clknet_leaf_2_clk_core``
     - 0.734
   * - 256-word macros
     - their leaves
     - about 0

On sign-off's parasitics of run 56 (``sram_clock_leads.rpt``) the pins
lead the mean register arrival of ``clk_core`` by 0.477 ns (program bank
0), 0.743 ns (bank 1) and 0.706 ns (the FIFO's read port), and the
256-word macros by -0.180 to +0.096 ns.

Memory reads
~~~~~~~~~~~~

The figures below were read from the kit's Liberty tables at 0.15 ns of
transition on the SRAM clock pin (the tree's aim at its sinks) and on the
data pin, with 10 fF on ``DOUT`` for one capture flip-flop and its wire,
interpolated between table points. The slow corner is 1.08 V and 125 C, the fast corner
1.32 V and -55 C. Setup and hold are the larger of the rise and fall
constraints. Port B is the FIFO's read port on ``clk_core``, port A its
write port on ``clk_stream``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Corner
     - ``CLK`` to ``DOUT``, rise / fall (ns)
     - ``A_ADDR`` setup / hold (ns)
     - ``A_DIN`` setup / hold (ns)
     - ``B_ADDR`` setup / hold (ns)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - slow
     - 6.49 / 6.37
     - -0.60 / 0.85
     - -0.74 / 0.96
     -
   * -
     - fast
     - 2.39 / 2.36
     - -0.18 / 0.34
     - -0.17 / 0.32
     -
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - slow
     - 6.63 / 6.51 (port B)
     - -0.60 / 0.85
     - -0.77 / 0.95
     - -0.60 / 0.85
   * -
     - fast
     - 2.43 / 2.40 (port B)
     - -0.18 / 0.34
     - -0.18 / 0.31
     - -0.18 / 0.34
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - slow
     - 5.23 / 5.11
     - -0.60 / 0.85
     - -0.74 / 0.96
     -
   * -
     - fast
     - 1.93 / 1.89
     - -0.18 / 0.34
     - -0.17 / 0.32
     -
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - slow
     - 5.20 / 5.09
     - -0.60 / 0.85
     - -0.66 / 0.82
     -
   * -
     - fast
     - 1.92 / 1.88
     - -0.18 / 0.34
     - -0.14 / 0.27
     -

The bit masks (``A_BM``) have the data inputs' figures. The memory enable,
write enable and read enable have a positive setup, at most 0.45 ns at the
slow corner, and a hold of at most 0.41 ns slow and 0.18 ns fast. The
capture flip-flop, ``sg13g2_sdfrbpq_1``, has a setup of 0.34 ns on ``D`` at
the slow corner and a clock-to-output of 0.39 ns slow and 0.18 ns fast.

A read must fit the period less the setup uncertainty, the macro's
clock-to-output with the late derate and the capture register's setup.
What remains at 7.692 ns is left for the wire, the capture register's
enable and the difference between the two clocks, to which the path's
lead is added. The slack is sign-off's on C's final layout (run 56), at
the slow corner in ``func``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock to output, slow (ns)
     - Derated x1.05 (ns)
     - Setup (ns)
     - Remains at 7.692 ns (ns)
     - Planned lead (ns)
     - Slack at sign-off, run 56 (ns)
   * - Program banks
     - 6.49
     - 6.81
     - 0.34
     - 0.29
     - 0.8
     - +0.346, +0.610
   * - FIFO read port
     - 6.63
     - 6.96
     - 0.34
     - 0.14
     - 0.8
     - +0.658
   * - Coefficient banks
     - 5.23
     - 5.49
     - 0.34
     - 1.61
     - none
     - +1.537, +1.498
   * - Nonzero counts
     - 5.23
     - 5.49
     - 0.34
     - 1.61
     - none
     - +0.635
   * - Parameters
     - 5.20
     - 5.46
     - 0.34
     - 1.64
     - none
     - +0.762

Without a lead the program banks and the FIFO's read port have too little
left for the wire and the enable multiplexer, which is why both take a
lead well above A's. The FIFO's read address comes straight from a
register, so its larger lead shortens no critical input path.

The program banks' lead is taken from the redirect, the path from E
through the next-PC select into the banks' ``A_ADDR``. At 118 MHz the
redirect had about 1 ns of slack with a bank lead of up to 0.5 ns (see
"Memory timing budgets"). The shorter period takes 0.78 ns of that, and
each further 0.1 ns of bank lead takes about 0.105 ns, the lead with the
late derate on the macro's clock. On A's figures the redirect would keep
about 0.2 ns at a 0.5 ns lead and nothing above 0.7 ns. C's own layout did
better. In the trial of run 39, with the banks aiming at 0.5 ns, the bank
reads had +0.20 ns and the redirect +0.85 ns. Each 0.1 ns of lead moves
about 0.1 ns from the redirect to the read, so the two balance near an
aim of 0.8 ns, which C takes. On C's sign-off parasitics of run 56 the
program-bank reads have +0.346 ns (bank 0, ``A_DOUT[42]`` into
``u_fetch.d_bank0[42]``) and +0.610 ns (bank 1), and the redirect into the
banks' address +0.324 ns (``u_fetch.d_bank1[62]`` to bank 1's
``A_ADDR[8]``) and +0.807 ns (bank 0). C's worst path overall,
``u_fetch.d_bank1[62]`` to ``u_decode.e_register[120]``, has +0.079 ns.

Capture registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Capture register
     - Loads
   * - Program banks
     - ``u_fetch.d_bank0``, ``u_fetch.d_bank1``
     - through an enable multiplexer, on ``f2_valid`` and not ``hold``
   * - FIFO read port
     - ``u_packet.pk_word``
     - through an enable multiplexer
   * - Parameters
     - ``u_lsu.param_q``
     - through an enable multiplexer
   * - Nonzero counts
     - ``u_lsu.count_q``
     - through an enable multiplexer
   * - Coefficient banks
     - ``u_coef_asm.cap_q``
     - in every cycle

Each capture register takes its macro's read data directly, through its
enable multiplexer where the table gives one. Loading it through a clock
gate instead of an enable multiplexer would take the multiplexer out of
the read path. An RTL change is made only with a failing path report as
its reason, and no read path fails on C's layout of run 56 (the least is
+0.346 ns), so revision C keeps the enable multiplexers. The clock gate is
the next step if a later change makes a read fail.

SRAM input hold
~~~~~~~~~~~~~~~

A lead helps the hold of the macro's inputs as much as it helps the read.
It scales with the insertion delay, so it is smaller at the fast corner.
Revision A's ``clk_core`` insertion delay was 1.358 ns slow and 0.585 ns
fast (run 35), which makes the fast corner's lead about 0.43 of the slow
corner's. The table gives the least delay from the launching register's
clock pin to the macro pin that meets the hold time with 40 ps of hold
uncertainty and revision A's 60 ps of repair margin. The slow corner's
lead is the path lead of the first routed trial in run 39 (0.62 ns on the
banks). The table is the design-time budget, and the repair works on each
layout's own figures.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Hold, slow (ns)
     - Lead, slow (ns)
     - Least delay, slow (ns)
     - Hold, fast (ns)
     - Lead, fast (ns)
     - Least delay, fast (ns)
   * - Program banks, ``A_ADDR``
     - 0.85
     - 0.62
     - 0.33
     - 0.34
     - 0.27
     - 0.17
   * - Program banks, ``A_DIN``
     - 0.96
     - 0.62
     - 0.44
     - 0.32
     - 0.27
     - 0.15
   * - FIFO read port, ``B_ADDR``
     - 0.85
     - 0.77
     - 0.18
     - 0.34
     - 0.33
     - 0.11
   * - FIFO write port, ``A_ADDR``
     - 0.85
     - 0
     - 0.95
     - 0.34
     - 0
     - 0.44
   * - FIFO write port, ``A_DIN``
     - 0.95
     - 0
     - 1.05
     - 0.31
     - 0
     - 0.41
   * - 256x64 macros, ``A_ADDR``
     - 0.85
     - 0
     - 0.95
     - 0.34
     - 0
     - 0.44
   * - 256x64 macros, ``A_DIN``
     - 0.96
     - 0
     - 1.06
     - 0.32
     - 0
     - 0.42
   * - Parameters, ``A_ADDR``
     - 0.85
     - 0
     - 0.95
     - 0.34
     - 0
     - 0.44
   * - Parameters, ``A_DIN``
     - 0.82
     - 0
     - 0.92
     - 0.27
     - 0
     - 0.37

A macro whose path sees a negative lead (up to -0.15 ns in the trial of
run 39) needs
that much more. A flip-flop's clock-to-output covers part of each figure,
and delay cells the rest. An input without a lead needs about 0.57 ns
beyond the clock-to-output at the slow corner and 0.26 ns at the fast
corner. A ``sg13g2_dlygate4sd3_1`` takes 0.66 to 0.69 ns slow and 0.31 to
0.32 ns fast, so both corners ask for about 0.85 of that cell and neither
can stand for the other. For the program banks' data inputs only the slow
corner asks for any. Revision A's SRAM hold repair stays in C. It puts
delay cells on the short branches of an address or data net, not on the
pin net, until each SRAM input has 60 ps of margin at the worse corner.

Size as placed
~~~~~~~~~~~~~~

C's spare groups are planned by A's rules on C's own placement: 42 groups
of 20 cells, 10,440 um2 (run 56). The cells of C's and A's layouts of run
56, by class (``flow/cell_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - A, cells
     - A, area (um2)
     - C, cells
     - C, area (um2)
   * - synthesized logic
     - 25,408
     - 487,999
     - 25,243
     - 486,237
   * - port buffers
     - 160
     - 1,174
     - 160
     - 1,188
   * - placement repair
     - 5,517
     - 44,369
     - 6,366
     - 50,930
   * - reset and ``scan_en`` trees
     - 1,208
     - 8,840
     - 1,188
     - 8,967
   * - clock trees
     - 1,017
     - 10,903
     - 1,070
     - 14,624
   * - hold buffers
     - 288
     - 4,142
     - 359
     - 4,801
   * - tie cells, scan gates, others
     - 200
     - 1,468
     - 196
     - 1,452
   * - spare cells
     - 840
     - 10,440
     - 840
     - 10,440
   * - placed, spares left out
     - 33,798
     - 558,895
     - 34,582
     - 568,199
   * - buffers and inverters on SRAM nets
     - 380
     -
     - 416
     -

C has 34,582 cells as placed without its spares, against the limit of
35,000. Its clock trees take 34% more area than A's for 5% more cells,
because the evening of the register leaves gives their drivers larger
sizes. Of the buffers on SRAM nets, 353 are placement repair (A 330) and
63 hold delay (A 50).

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

C's layout of run 56 was placed and routed with the settings above. The
figures are the layout tool's own, on its extraction, with setup at the
slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ``func`` (ns)
     - Hold, ``func`` (ns)
     - Hold, ``shift`` (ns)
     - ``clk_core`` leaves apart (ns)
   * - clock tree, after the leaves are evened out
     -
     -
     -
     - 0.340
   * - routing
     - -0.141 (17 endpoints)
     - +0.018
     - +0.018
     -
   * - ECO stage
     - +0.024
     - +0.066
     - +0.066
     - 0.524

The global route left 5 congested gcell edges, within the 8 that may go
on to detailed routing, and the router ended with no violation. The ECO
stage resized 3 branch cells of the register leaves and, in all, added 15
cells, resized 10 and moved 1 to close the setup misses left by routing.
The register leaves end 0.524 ns apart, far over the target of 0.15 ns.
C's whole sign-off of run 56 passed every check but the mutant bar over
all modules (25 of 30, open with a ``tool:`` row as A's), with +0.079 ns
of setup and +0.056 ns of hold on sign-off's parasitics and a register
skew of 0.510 ns. Run 39's trial, which chose the settings above, is kept
in the run records.

Revision D
----------

Revision D is a derivative of the block for a second chip, whose display
PLL lies elsewhere, so the block's slot there has no keep-out and is about
a third smaller than A's. It has a full mask set of its own, built afresh
from revision A1's function (the patched sources that A1's equivalence
proof uses) at A's clocks, budgets, modes, layers and power rules. Every
cycle at the ports is A1's, so the bench passes unchanged. The seven
macros keep their sizes, none is rotated, and each faces the logic it
serves. D has its own pins, LEF, power-source file, spare groups and
integration notes, and no automotive stepping.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision D
     - Revision A
   * - Outline
     - 1,263.36 by 1,640.52 um, 2,072,567 um2, no keep-out
     - 1,522.56 by 1,980.72 um with a 15% keep-out
   * - Clocks, uncertainty, OCV, port budgets, transition
     - A's
     - see "Clocks, resets and modes"
   * - Setup margin at sign-off
     - at least 0.42 ns (5% of the period), the margin that release 1.1
       set for A
     - positive slack (A's limits)
   * - Hold
     - positive in both modes at both corners, with 40 ps of uncertainty
     - the same
   * - Cells as placed, spares left out
     - at most 34,000
     - about 32,000 planned
   * - Spare cells
     - A's rules (see "Spare cells") on D's own placement
     - 42 groups
   * - ``clk_core`` register skew, SRAM clock pins left out
     - at most 0.15 ns
     - the same
   * - Static IR drop
     - at most 3% on each rail, fed at the chip's assumed TopMetal2 pitch
     - the same

Outline
~~~~~~~

The outline is the slot that the second chip gives the block, sized from
A's placed cell area at 65%: A's 568,078 um2 of cells and 779,885 um2 of
macros over 2,072,567 um2. The width is 2,632 sites of 0.48 um and the
height 434 rows of 3.78 um, 1.30 times the width. The whole outline is
core. The area left for standard cells is 1,292,682 um2, so the cells fill
44% of it on average, against about 32% in A, where much of the outline
lay empty.

As laid out in run 56, with scan, spares and placement repair, D's
566,008 um2 of cells and its macros fill 64.9% of the core.

Build
~~~~~

The ``make d-*`` targets (``flow/rev_d.mk``) run revision A's stage scripts
in ``build/d`` on A1's patched copy of the sources in ``build/a1/src``.
D's settings reach the stage scripts through variables whose defaults
leave A's and C's results unchanged: ``make check-base`` and ``make
check-base-c`` prove A's and C's databases byte-identical to the digests
recorded at their sign-offs.

.. list-table::
   :header-rows: 1

   * - Setting
     - Revision D
     - Revision A
   * - Outline (``DIE_WIDTH``, ``DIE_HEIGHT``) and keep-out (``KEEPOUT``)
     - 1,263.36 by 1,640.52 um, none
     - 1,522.56 by 1,980.72 um, x 913.44 to 1,522.56, y 1,239.84 to
       1,980.72
   * - Macro places and orientations (``MACRO_PLAN``)
     - see "Floorplan" below
     - see "Memories"
   * - Pins
     - placed by D's floorplan on D's edges
     - placed by A's floorplan
   * - TopMetal1 gap (``TM1_GAP``)
     - the strap at x 769.6 across the window
     - every strap over the window
   * - Utilization range of the floorplan check (``UTIL_RANGE``)
     - 62 to 68%
     - 51 to 55%
   * - Placement density (``PLACE_DENSITY``)
     - 0.55
     - 0.58
   * - Placer's stop at density overflow (``PLACE_OVERFLOW``)
     - 3%
     - 10%
   * - Boxes of thinner cells (``CORNER_BOX``)
     - the computed box at the east end of the west macro column
     - that box and one round coefficient bank 0's south-west corner
   * - Setup repair behind the tree (``SETUP_MARGIN``,
       ``SETUP_SPEND_SLACK``, ``SETUP_SIZE_FIRST``)
     - 0.75 ns in hand, slack beyond it given back for area, sizing before
       buffering
     - 0.6 ns in hand
   * - Clock tree (``CTS_MAX_SKEW``, ``CTS_FIX_TREE``,
       ``ROUTE_LEAF_ROUNDS``)
     - E's: the builder's limit 0.05 ns, the tree fixed before the
       repairs, the leaves evened again on the global route
     - the builder's limit 0.15 ns
   * - Register leaves evened out after the tree (``CTS_LEAF_WINDOW``)
     - within 0.08 ns about the mean
     - not done
   * - Congested gcell edges that may go on to detailed routing
       (``ROUTE_MAX_CONGESTED_EDGES``)
     - 8
     - 0
   * - ECO stage on the routed database
     - ``make d-eco``, with C's stage script (``flow/eco_c.tcl``)
     - none

D places at a density of 0.55 because at 0.57 the global route after the
tree left 12 gcell edges over the adjusted capacity, against the limit of
8 that may go on to detailed routing. Its ECO stage keeps 0.5 ns of setup
in hand, replaces far tie cells and buffers ``scan_en`` halfway along its
port net. D1 takes D's settings, but places at 0.57 and keeps 0.8 ns in
hand behind the tree.

Floorplan
~~~~~~~~~

The 784 um wide macros leave a column of 479 um beside them, so the
macros stand in two columns that do not overlap in height. Every Metal1 to
Metal4 route between the west logic and the core east of the
nonzero-count memory passes through the window between that memory and
coefficient bank 0, which in A was 323.7 um high and set the routing.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (um)
     - Orientation
     - Faces
   * - Program bank 1
     - x 0 to 784.48, y 0 to 191.34
     - MX
     - north, into the fetch channel
   * - Program bank 0
     - x 0 to 784.48, y 270 to 461.34
     - R0
     - south, into the fetch channel
   * - Nonzero counts
     - x 0 to 784.48, y 480 to 598.78
     - MX
     - north, into the load/store channel
   * - Parameters
     - x 0 to 416.64, y 680 to 798.78
     - R0
     - south, into the load/store channel
   * - Coefficient bank 0
     - x 478.88 to 1,263.36, y 965 to 1,083.78
     - MX
     - north, into the coefficient channel
   * - Coefficient bank 1
     - x 478.88 to 1,263.36, y 1,165 to 1,283.78
     - R0
     - south, into the coefficient channel
   * - FIFO
     - x 0 to 685.49, y 1,420.75 to 1,640.52
     - R0
     - south, to the stream and parser logic

The fetch channel is 78.66 um high and opens east into the core, which
fills the region east of the program banks and the band below the
coefficient banks. The load/store unit sits in the 81 um channel between
the nonzero-count and parameter pins. The window is 366 um high from x
478.88 to 784.48, and the west logic meets it across the 166 um between
the parameter memory's top and coefficient bank 0. The coefficient channel
is 81 um high, and 137 um remain between bank 1 and the FIFO. The plan put
the coefficient banks 40 um lower; the placed route then crowded between
the parameter memory's north-east corner and bank 0's south-west corner
(run 42).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - Input stream (``in_*``)
     - west, below the FIFO, beside the bitstream unit and parser
     - y 1,200 to 1,410
   * - Coefficient port (``coef_*``)
     - east, at the coefficient channel's mouth
     - y 1,090 to 1,160
   * - Header port (``hdr_*``)
     - east, below coefficient bank 0
     - y 600 to 920
   * - Clocks, resets, ``test_mode``, scan
     - south, east of the program banks, where the clock roots enter
     - x 800 to 1,250
   * - ``VDD``, ``VSS``
     - TopMetal1 straps
     - the whole height

The floorplan check (``make d-check-floorplan``) holds each macro's place
and orientation, the window at 323.7 um or more, every passage between
macros at 70 um or more, the pin edges and spans, the utilization range
and the scan chains.

Power grid
~~~~~~~~~~

The grid is A's: Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um
pitch from x 13.6 um, which are also the supply pins, and Metal5 straps
over the SRAMs to their Metal4 supply pins. The strap at x 769.6 stands at
the window's east mouth, and its via stacks took the Metal2 to Metal5
tracks of their gcell column, which the placed route showed over capacity
from y 626 to 741. That strap alone is left out from the nonzero-count
memory to coefficient bank 0 (y 598.78 to 965). The rails there are fed
from the straps at x 694.0 and x 845.2.

Clock tree
~~~~~~~~~~

The tree builder balances the branches behind clock gates against the
ungated registers, counting the delay behind each gate, and ``clk_core``
enters on the south edge at x 801. After the tree, leaves more than 40 ps
from the mean arrival are evened out as in C: a late one by a stronger
driver or by hanging its driver, or the clock gate in front of it, on an
earlier net of its own gating branch, and an early one by a weaker driver
or a buffer in front of it. No clock pin is moved onto a net behind
another clock gate. The ECO stage then resizes cells on the extreme
leaves' branches against the routing stage's extraction.

The repairs behind the tree and the clock nets' detours round the macros,
which the placement estimate does not see, take the leaves apart again
after the tree. On D's layout of run 56 the leaves of ``clk_core`` lay
within 0.118 ns after the tree stage and 0.248 ns apart after routing and
the ECO stage, on the layout tool's extraction. Evening the leaves once
more on a global route broke hold after the ECO's rerouting in release
1.4, so that step is not part of the flow.

Each SRAM clock pin keeps A's lead windows (0.25 to 0.45 ns ahead of the
mean register arrival, aim 0.40 ns, moved back down above 0.5 ns) on its
own branch. At 8.474 ns the reads need no lead: the program bank reads had
+0.30 ns at placement with ideal clocks.

Revision D as built
~~~~~~~~~~~~~~~~~~~

The tables in this section are those of release 1.9's layout. Release
1.10's layout of run 58, with its settings above, gives the figures in
the README and the release notes.

D's layout of run 57 passed every check of its whole run under the
release bars but the mutant bar over all modules, which stands open with a
``tool:`` row as A's does, so ``jambolan_vld-d`` is not signed off. Its ECO
stage replaces each tie cell that stands more than 50 um from its pins on
one macro with a tie beside the macro (``D_ECO_TIE_REACH``): in run 56 a
tie 0.73 mm away left coefficient bank 1's ``A_BM[62]`` and ``A_BM[63]``
at 0.524 ns against 0.476 ns, and run 57 replaced nine such ties. The
figures are sign-off's, at the slow corner for setup, in ``func`` unless a
mode is named.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Worst path
   * - Setup
     - +0.546
     - ``u_lsu.w_select0[0]`` to ``u_bitstream.lb_q[3]``
   * - Program bank reads, banks 0 and 1
     - +0.713, +0.607
     - ``A_DOUT[2]`` to ``u_fetch.d_bank0[2]``, ``A_DOUT[15]`` to
       ``u_fetch.d_bank1[15]``
   * - FIFO read
     - +0.756
     - to ``u_packet.pk_word[28]``
   * - Redirect into the bank address
     - +1.129
     - ``u_fetch.d_pc[9]`` to bank 1's ``A_ADDR[8]``
   * - Window loop
     - +0.639
     - ``u_lsu.w_select0[0]`` to ``u_bitstream.win_q[6]``
   * - Bypass loop
     - +0.751
     - ``u_decode.e_select[30]`` to ``u_decode.m_value[51]``
   * - Hold, ``func``, slow and fast
     - +0.186, +0.066
     - program bank 0's ``A_DIN[44]`` (slow), ``u_coef_asm.coef_data[55]``
       into the scan input of ``u_coef_asm.cap_q[0][56]`` (fast)
   * - Hold, ``shift``, slow and fast
     - +0.322, +0.066
     - ``scan_in[3]`` into ``u_core_reset.second_stage`` (slow), the fast
       path of ``func``

The mean register arrival of ``clk_core`` is 1.693 ns at the slow corner,
against A's 1.725 ns, and sign-off's skew of its register clock pins is
0.257 ns, over the target of 0.15 ns, from
``u_coef_asm.g_tag_bank[0].g_tag[22].value[2]`` to
``u_coef_asm.sk_block_q[1]`` (``register_skew.rpt``). The SRAM clock pins
lead the mean register arrival by 0.301 ns (program banks), 0.368 ns (the
FIFO's read port), 0.341 ns (nonzero counts), 0.274 and 0.275 ns
(coefficient banks) and 0.302 ns (parameters), as
``sram_clock_leads.rpt`` gives them.
The least hold slack into each macro's inputs, from sign-off's list of
hold ends, is:

.. list-table::
   :header-rows: 1

   * - Memory
     - Slow (ns)
     - Fast (ns)
   * - Program banks
     - +0.186
     - +0.070
   * - FIFO
     - +0.215
     - +0.080
   * - Nonzero counts
     - +0.417
     - +0.106
   * - Parameters
     - +0.634
     - +0.145
   * - Coefficient banks
     - +0.327
     - +0.102

D's 30 spare groups of 20 cells take 7,457 um2 (1.32% of the cell area).
The cells of A's layout of run 56 and D's of run 57 by class
(``flow/cell_classes.py``; D's run 56 layout had the same counts):

.. list-table::
   :header-rows: 1

   * - Class
     - A, cells
     - A, area (um2)
     - D, cells
     - D, area (um2)
   * - synthesized logic
     - 25,408
     - 487,999
     - 25,552
     - 489,538
   * - port buffers
     - 160
     - 1,174
     - 160
     - 1,170
   * - placement repair
     - 5,517
     - 44,369
     - 5,532
     - 42,733
   * - reset and ``scan_en`` trees
     - 1,208
     - 8,840
     - 1,202
     - 8,785
   * - clock trees
     - 1,017
     - 10,903
     - 932
     - 12,006
   * - hold buffers
     - 288
     - 4,142
     - 204
     - 2,852
   * - tie cells, scan gates, others
     - 200
     - 1,468
     - 199
     - 1,466
   * - spare cells
     - 840
     - 10,440
     - 600
     - 7,457
   * - placed, spares left out
     - 33,798
     - 558,895
     - 33,781
     - 558,550
   * - buffers and inverters on SRAM nets
     - 380
     -
     - 334
     -

Of D's buffers on SRAM nets, 292 are placement repair and 42 hold delay.
Power at the workload is 35.19 mW at 118 MHz (0.298 mW a MHz), against
A's 34.72 mW, and the static IR drop 0.164% (A 0.063%).

Revision A2
-----------

Revision A2 is revision A1's function with each program bank read only
when it holds the fetch address, unless the bundle in E may redirect.
Revision A's power at the workload (run 56, sign-off's report by instance)
is 34.72 mW, of which the seven SRAMs take 17.51 mW and the two program
banks 15.62 mW. In A and A1 both banks are enabled in every running cycle,
each read costs 68.9 pJ in the typical Liberty, an enabled cycle without a
read or write costs nothing, and D uses only the bundle that the bank bit
of its address selects. The program banks' reads are therefore the cause,
as the plan assumed.

Bank k is enabled as follows, where ``running`` is neither halted nor in
sync and "may redirect" is ``e_jump`` or any bit of ``e_branch``:

.. list-table::
   :header-rows: 1

   * - Term
     - Bank 0
     - Bank 1
   * - read, while ``running``
     - ``next_pc[9]`` or ``f2_pc[9]`` is 0, or may redirect
     - ``next_pc[9]`` or ``f2_pc[9]`` is 1, or may redirect
   * - program write
     - ``pk_prog_we`` and ``pk_prog_addr[9]`` is 0
     - ``pk_prog_we`` and ``pk_prog_addr[9]`` is 1
   * - scan
     - low while ``scan_en`` is high
     - low while ``scan_en`` is high

Every term comes from a register, so neither the redirect's compare nor
``d_hold`` reaches ``A_MEN``, whose setup at the slow corner is about
1.05 ns longer than ``A_ADDR``'s. The hold rereads ``f2_pc`` and needs no
term of its own, and a redirect takes its target from E's bundle, which
may-redirect covers by enabling both banks with the compare taken as
true. Both banks also read when ``next_pc`` and ``f2_pc`` lie in
different banks: at the bank boundary, after a loop-back whose start lies
in the other bank, and in the first cycle after a start. Every cycle at
the ports is A1's. The change is ``eco/a2/rtl.patch`` on A1's patched
copy, which adds ``e_may_redirect`` from decode to fetch. The model is
unchanged.

A2 is laid out from its patched copy (``build/a2/src``) by revision A's
stages, floorplan and pins in ``build/a2`` (``make a2-route``), so its
outline, pins and grid plan are A's and its LEF equals A's but for the
pins' antenna areas. Its clock tree is built as E's, to the builder's
0.05 ns limit with the leaves evened at the tree and again on the global
route, and its setup repair sizes before it buffers (``A2_TREE``). Its
placement, clock tree, spare groups and mask set are its own.

Revision A2 as built
~~~~~~~~~~~~~~~~~~~~

The tables in this section are those of release 1.9's layout. Release
1.10's layout of run 58, with its settings above, gives the figures in
the README and the release notes.

A2's sign-off in run 57 passed as SIGNOFF PASS ``jambolan_vld-a2``. The
figures are sign-off's parasitics on A2's own layout, with setup at the
slow corner and hold at the fast corner in ``func``
(``bank_enable_pins.rpt``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - program bank 0 ``A_MEN``
     - +3.644
     - +0.486
   * - program bank 1 ``A_MEN``
     - +4.186
     - +0.515

Every macro pin meets its transition limit (sign-off's ``electrical``);
the program banks' ``A_MEN`` see 0.257 and 0.258 ns against 0.595 ns at
the slow corner. The program banks lead the mean register arrival of
1.927 ns by 0.382 ns (bank 0) and 0.385 ns (bank 1) at the slow corner
(``sram_clock_leads.rpt``), and the register skew of ``clk_core`` is
0.167 ns (``register_skew.rpt``), over the target of 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Macro
     - A, run 56 (mW)
     - A2, run 57 (mW)
   * - program bank 0
     - 7.811
     - 2.493
   * - program bank 1
     - 7.813
     - 6.332
   * - nonzero counts
     - 0.777
     - 0.777
   * - coefficient banks 0 and 1
     - 0.450 each
     - 0.450 each
   * - parameters
     - 0.169
     - 0.169
   * - FIFO
     - 0.044
     - 0.044
   * - all
     - 34.72
     - 28.47

A reads both banks in every running cycle, as A1 does. The banks' power
in A2 follows their duty at the workload (bank 0 enabled in 31.1% of the
running cycles, bank 1 in 81.5%), which the bank enable check reports
with the cycles in which both read by cause.

Steppings B1, C1 and D1
-----------------------

Revisions B, C and D read both program banks in every running cycle, as
A1 does. B1, C1 and D1 are B, C and D with revision A2's bank enable. C1
and D1 are laid out from A2's patched copy by C's and D's stages, settings
and ECO stage, C1 on A's pins and D1 on D's, in ``build/c1`` and
``build/d1``, with a placement and clock tree of their own. B1 is
revision B's ECO on A2's routed layout, read with A2's sign-off
parasitics, as B is on A1's, so it keeps A2's placement and clock tree.
Each has a mask set of its own. Each stepping's function is A2's: the
enable equations of "Revision A2", A2's patched copy as its design and the
reference of its equivalence proof, and every cycle at the ports A1's.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Built as
     - Sign-off
     - Targets
   * - B1
     - B's ECO on A2's routed layout
     - ``signoff/jambolan_vld_b1.toml`` (``jambolan_vld-b1``) on B's limits
     - setup at least 0.42 ns, hold with 60 ps, transition 1.0 ns, power
       at most 30.0 mW
   * - C1
     - C's flow (130 MHz) on A2's copy
     - ``signoff/jambolan_vld_c1.toml`` (``jambolan_vld-c1``) on C's limits
     - setup at least 0.294 ns (C's 0.314 ns less 20 ps), hold with
       40 ps, transition 1.5 ns, power at most 33.7 mW
   * - D1
     - D's flow (the smaller outline) on A2's copy
     - ``signoff/jambolan_vld_d1.toml`` (``jambolan_vld-d1``) on D's limits
     - setup at least 0.42 ns, hold with 40 ps, transition 1.5 ns, power
       at most 30.4 mW

Each stepping's configuration, and A2's, holds its power and setup
targets as sign-off goals on ``power_mw`` and ``setup_slack_ns``, beside
the locked limits. Every ``A_MEN`` is held to the pin's own transition
limit, 0.595 ns at the slow corner and 0.38 ns at the fast one, and every
SRAM input meets hold at the fast corner with 60 ps of uncertainty.

C1's and D1's clock trees are built with C's and D's settings. The
sign-offs of A1, A2, C1 and D1 check the register skew of ``clk_core``
against 0.15 ns, as C's, D's and E's do.

Steppings as built
~~~~~~~~~~~~~~~~~~

The tables in this section are those of release 1.9's layouts. The
README and the release notes give the figures of the layouts that stand
(release 1.11).

The figures below are sign-off's on the layouts of run 56, and for B1
and D on those of run 57, with the base revision's in brackets where
given. C1 and D1 were signed off under the release bars in run 56 and B1
in run 57 (SIGNOFF PASS ``jambolan_vld-b1``, ``jambolan_vld-c1`` and
``jambolan_vld-d1``). Their bases B, C and D fail the mutant bar alone
(see "Revision D as built").

.. list-table::
   :header-rows: 1

   * - Item
     - B1 (B)
     - C1 (C)
     - D1 (D)
   * - setup, slow, func (ns)
     - +0.658 (+0.684), at least 0.42
     - +0.303 (+0.079), at least 0.294
     - +0.521 (+0.546), at least 0.42
   * - hold, fast, func and shift (ns)
     - +0.053, +0.078 with 60 ps
     - +0.086, +0.086 with 40 ps
     - +0.078, +0.096 with 40 ps
   * - power at the workload (mW)
     - 28.47 (34.72), at most 30.0
     - 31.49 (39.25), at most 33.7
     - 28.29 (35.19), at most 30.4
   * - program banks 0 and 1 (mW)
     - 2.493, 6.332
     - 2.733, 6.942
     - 2.493, 6.335
   * - ``A_MEN`` high, banks 0 and 1, share of the workload's time
     - 30.3%, 78.0%
     - 30.2%, 77.6%
     - 30.3%, 78.0%
   * - ``A_MEN`` setup, slow, banks 0 and 1 (ns)
     - +3.644, +4.187
     - +2.999, +3.357
     - +3.313, +3.730
   * - ``A_MEN`` hold, fast, banks 0 and 1 (ns)
     - +0.467, +0.496
     - +0.776, +0.720
     - +0.658, +0.603
   * - ``clk_core`` register skew, ``register_skew.rpt`` (ns)
     - 0.168 (0.293), reported only
     - 0.192 (0.510), missed
     - 0.180 (0.257), missed

The other macros' power does not move against A2's, but for C1's higher
clock. Each bank's ``A_MEN`` is high in the share of the workload's time
given, from sign-off's activity on the stepping's own netlist. In A, A1,
B and D both are high in 96.3% of it and in C in 95.9%, whenever the core
runs. C1's worst setup path
runs from ``u_decode.e_select[4]`` to ``u_fetch.speculative[26]`` and
keeps 9 ps over its target. D1's runs from ``u_decode.e_bs_op[3]`` into
``u_bitstream.win_q[57]``. D1's last ECO repair keeps 0.5 ns of setup in
hand (``D1_ECO_SETUP_MARGIN``), because its first sign-off in run 56 read
+0.403 ns against the goal of 0.42 ns.


Revision E
----------

Revision E is the derivative of revision A2 for a chip whose decode
program outgrows A's 1,024 bundles. It holds 2,048 bundles in two
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros and has a full mask set of its
own. Its function is A2's with bundle addresses of 11 bits, and every
other part of the block, the other five macros among them, is A2's. The
chip keeps the PLL in the north-east corner, so E keeps A's rules for the
outline's keep-out, the pin edges, the clocks, the port budgets, the
modes, the routing layers and the power grid.

Bundle addresses
~~~~~~~~~~~~~~~~

Bundle addresses are 11 bits wide and are taken modulo 2,048. The rule of
revision A's "Bundle addresses" holds with 2,048 in place of 1,024: in
sequential fetch bundle 0 follows bundle 2,047, and the same wrap gives a
loop's start, end + 1 and ``jal``'s link. Bundle 1,024 follows bundle
1,023 like any other. Bundles 0 to 1,023 lie in program bank 0 and 1,024
to 2,047 in bank 1. Address bit 10 selects the bank and bits 9:0 are the
macro's ``A_ADDR``. Nothing at the ports shows which bank a bundle came
from.

Each address field gains bit 10. The new bit stands where A's format
leaves a bit that A's own streams hold at zero, and every other bit keeps
its place.

.. list-table::
   :header-rows: 1

   * - Field
     - Revision A
     - Revision E
   * - branch target (``beq``, ``bne``, ``blt``, ``bge``), slot bits
     - 9:0
     - 10:0
   * - ``jmp`` and ``jal`` target, slot bits
     - 9:0
     - 10:0
   * - ``loop`` end, slot bits
     - 9:0
     - 10:0
   * - ``jr`` target
     - ra[9:0]
     - ra[10:0]
   * - ``jal`` link written to rd
     - 10 bits, zero-extended
     - 11 bits, zero-extended
   * - ``PROG`` first bundle address, argument bits
     - 9:0
     - 10:0
   * - ``START`` start address, argument bits
     - 9:0
     - 10:0
   * - ``LOOP`` entry, first word: start
     - bits 9:0
     - bits 9:0, with bit 10 in bit 20
   * - ``LOOP`` entry, first word: end
     - bits 19:10
     - bits 19:10, with bit 10 in bit 21
   * - ``TASK`` entry, routine address
     - bits 9:0
     - bits 10:0

The header argument's bit 10 is bit 18 of the header word. Every bundle
address that the core holds is 11 bits wide: the fetch address and each
stage's copy of it, the loop stack's start and end in both copies, the
task table's routine addresses and the start address. A ``PROG`` packet
writes its bundles from its first address upwards, modulo 2,048, so one
packet may run from bank 0 into bank 1 at 1,024, or from 2,047 on to 0.

A stream that stays within bundles 0 to 1,023 and never wraps at 1,023
gives exactly the same cycles at E's ports as at A2's. The workload and
every case of the bench but one are such streams. The bank crossing case
wraps at 1,023, which runs on into bank 1 in E, so E's bench runs E's own
crossing case in its place.

Program bank enables
~~~~~~~~~~~~~~~~~~~~

Each bank is enabled by revision A2's rule (see "Revision A2") with bit 10
in place of bit 9:

.. list-table::
   :header-rows: 1

   * - Term
     - Bank 0
     - Bank 1
   * - read, while ``running``
     - ``next_pc[10]`` or ``f2_pc[10]`` is 0, or may redirect
     - ``next_pc[10]`` or ``f2_pc[10]`` is 1, or may redirect
   * - program write
     - ``pk_prog_we`` and ``pk_prog_addr[10]`` is 0
     - ``pk_prog_we`` and ``pk_prog_addr[10]`` is 1
   * - scan
     - low while ``scan_en`` is high
     - low while ``scan_en`` is high

Both banks therefore read at the crossing from 1,023 to 1,024, at the wrap
from 2,047 to 0, after a loop-back whose start lies in the other bank, and
in the first cycle after a start. The workload stays in bank 0, so bank 1
reads only while the bundle in E may redirect.

Memory reads
~~~~~~~~~~~~

The 1024x64 macro has the 512x64's width, pin positions on its south edge
and input timing. It is 145.12 um taller, its clock-to-output time at the
slow corner is 7.27 ns, 0.86 ns more than the 512x64's, and a read costs
91.8 pJ in the typical Liberty against 68.9 pJ. Each bank's read data are
captured in ``u_fetch.d_bank0`` and ``u_fetch.d_bank1`` as in revision C,
and each bank's clock pin has a branch of its own whose lead is aimed at
0.88 ns, in a window of 0.80 to 0.95 ns (see "SRAM clock leads"). The
read-data nets are left to the placement repair like any other net, so a
capture register may stand away from the pins behind a buffer. Held whole
from placement on, 13 of them reached capture gates up to 600 um from the
pins in run 56, with 87 fF of load against the macro's 64 fF.

Cases of revision E
~~~~~~~~~~~~~~~~~~~

E's bench adds cases that only an 11-bit core can run:

* a program of more than 1,024 bundles,
* routines in bank 1 reached by ``task``, ``jal``, ``jr`` and a branch,
* loops that cross from bank 0 into bank 1 and back,
* the wrap from 2,047 to 0, with ``jal`` and ``loop`` at bundle 2,047,
* ``PROG``, ``LOOP``, ``TASK`` and ``START`` packets with address bit 10
  set, and a ``PROG`` packet across 1,023 to 1,024.

E's crossing case makes three clean crossings, each after three bundles
that neither redirect nor hold, with both output ports held ready:
sequential fetch from 1,023 into 1,024, a loop-back from bank 1 into bank
0, and the wrap from 2,047 to 0. A wrong enable at any of them swaps
bundles that differ at a port (1,024 against 2,047, the loop's start
against the bundle in its end's row, 0 against 1,023).


Revision E as built
~~~~~~~~~~~~~~~~~~~

The tables in this section are those of release 1.9's layout. Release
1.10's layout of run 58, with its settings above, gives the figures in
the README and the release notes.

E is laid out afresh with revision A's stage scripts in ``build/e``, in an
outline of 1,642.56 by 2,135.70 um (3,422 sites by 565 rows) with the
keep-out at x 985.44 to 1,642.56, y 1,338.12 to 2,135.70. Only the program
banks stand in the west column: bank 1 at the south edge (MX) and bank 0
above it (R0), facing each other across the fetch channel. The
nonzero-count memory lies in the south-east corner under the parameter
memory, the coefficient banks below the keep-out and the FIFO in the
north-west corner. The floorplan study of run 53 compared this with both
banks side by side on the south edge. That arrangement routed and timed
more easily, but no spare group fits between the banks, so it breaks the
spare rule ("Spare cells"). The placement density is 0.57.

Each program bank's clock pin has a branch of its own. At the tree stage
of run 56 both branches were tapped 0.917 ns ahead of the mean arrival of
the banks' capture registers, within the window of "Memory reads". The
banks' read-data nets are left to the repair after placement. The tree is
built with a 0.05 ns limit, its cells are fixed once its leaves are evened
out, and the leaves are evened again on the global route's parasitics
before detailed routing. E has 52 spare groups (1,040 cells, 12,926 um2).

E's sign-off in run 56 ran every check. Every layout, timing, power and
equivalence check and every goal passed, and the mutant bar over all
modules failed (25 of 30, see the verification's "Revision E"), so
``jambolan_vld-e`` was not SIGNOFF PASS on that layout. E's layout of run
58, which stands, signs off under the release bars (run 60), and the
README gives its figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision E (run 56)
     - Bound
   * - Setup, slow corner, every mode
     - +0.526 ns
     - at least 0.42 ns
   * - Hold, fast corner
     - +0.091 ns
     - positive
   * - Power at the workload
     - 32.12 mW
     - at most 33.0 mW
   * - Cells as placed, spares left out
     - 34,513
     - at most 35,000
   * - ``clk_core`` register skew after the tree, global route and ECO
       stage, and on sign-off's parasitics
     - 0.079, 0.097, 0.098 and 0.095 ns
     - at most 0.15 ns
   * - Program bank read, bank 0 / 1
     - +0.702 / +0.650 ns
     -
   * - Redirect into ``A_ADDR``, bank 0 / 1
     - +1.093 / +1.059 ns
     -
   * - Read-data load on a bank's ``A_DOUT``
     - at most 44.2 fF
     - at most 64 fF
   * - Static IR drop
     - 0.080%
     - at most 3%
   * - Workload
     - 148.3 cycles per macroblock
     - at most 479.9

The skew after the tree, the global route and the ECO stage is the layout
tool's, on its own extraction. The worst setup path runs from
``u_lsu.w_select0[1]`` to ``u_fetch.speculative[43]``, and the worst hold
path into coefficient bank 0's ``A_ADDR[2]``.

Sizes and margins
-----------------

The outline is a rectangle with height 1.3 times width. Utilization is the
area of standard cells and macros over the core less the north-east
keep-out, which takes 15% of the outline. The plan's estimate (0.50 mm2 of
standard cells and 0.78 mm2 of macros at 53%, a die near 1,480 by 1,925 um)
served until RTL freeze. At freeze the outline was sized from the placed,
scan-inserted netlist: 1,358,047 um2 of cells and macros at 53% needs
2,562,353 um2 of core less the keep-out, so the outline is 3,015,745 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 1,522.56 by 1,980.72 um (height 1.301 times width)
   * - Keep-out
     - x 913.44 to 1,522.56 um, y 1,239.84 to 1,980.72 um (15.0%)
   * - Core less the keep-out
     - 2,564,461 um2
   * - Macros
     - 779,885 um2
   * - Window between the west and east macro columns
     - 323 um high, the only passage between the west and south-east logic

The width lies on the 0.48 um site grid and the height on the 3.78 um row
grid.

Register file depth
~~~~~~~~~~~~~~~~~~~

The depth was chosen at the first synthesis to bring the block nearest its
planned 32,000 cells.

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - 24
     - 26
     - 28
     - 32
     - 40
     - 48
   * - Cells after synthesis
     - 31,448
     - 32,042
     - 32,571
     - 33,647
     - 35,713
     - 37,341

The build uses 26 entries. The decode program uses ``r1`` to ``r25``.

Size as placed
~~~~~~~~~~~~~~

The planned size was about 32,000 cells and seven macros as placed. With
the clock gates of "Clock gating", release 1.1 had 28,169 cells after
synthesis and 33,744 as placed, against 31,730 and 38,401 in release 1.0.
Release 1.2 added 840 spare cells, which the planned size leaves out. After
the parser mend of release 1.9 revision A has 28,167 cells after synthesis
and places 33,798 cells besides its spares (run 56). The placed cells of
the signed-off layouts fall into these classes (counted by
``flow/cell_classes.py``, release 1.0 in run 23, release 1.1 in run 31
and revision A of release 1.9 in run 56).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - 1.9, A
     - Cause in 1.1
   * - Synthesized logic
     - 28,079
     - 25,451
     - 25,408
     - the synthesized netlist less 2,718 buffers and inverters that the
       repairs removed or replaced
   * - Port buffers
     - 161
     - 160
     - 160
     - one buffer at each port bit, scan ports included
   * - Placement repair
     - 7,150
     - 5,479
     - 5,517
     - 2,424 buffers for fanout, transition and capacitance after
       placement, 2,851 cells of setup repair behind the clock tree, and
       204 of the electrical repair on the global routes
   * - Reset and ``scan_en`` trees
     - in placement repair
     - 1,137
     - 1,208
     - eight loads a buffer, built by place in the scan stitch
   * - Clock trees
     - 1,413
     - 1,054
     - 1,017
     - 732 leaves for 4,562 registers behind 165 clock gates, and the
       trunks
   * - Hold buffers
     - 236
     - 268
     - 288
     - delay cells, 171 of them at SRAM inputs
   * - Tie cells
     - 1,336
     - 179
     - 179
     - up to eight constant pins of one SRAM a tie cell
   * - Other
     - 26
     - 16
     - 21
     - the 16 ``test_mode`` gates of the scan chains (1.9: 15 gates and 6
       antenna diodes of the router's repair)
   * - Spare cells
     - none
     - none
     - 840
     - 
   * - Total
     - 38,401
     - 33,744
     - 34,638
     -

In release 1.0, timing-driven global placement kept the 4,939 buffers and
inverters of its own repair passes, most of them ``buf_1`` and ``inv_1``
pairs on nets that met timing. Global placement now leaves the netlist as
it is, and the repair after placement buffers only the nets over a limit.

The planned 32,000 cells cannot be reached at this RTL. The 4,563 scan
flip-flops and their logic take 28,167 cells after synthesis, and the
library's fanout limit of eight alone asks for about 1,100 buffers in the
reset and ``scan_en`` trees and 730 clock-tree leaves. The planned size
is corrected to about 33,700 cells as placed. From release 1.2 the spares
take 2% of the placement area as fixed cells and the placement density
target is 0.58. In run 56 revision A places 33,798 cells without its
spares, within the 34,000 that release 1.2 allows.

Tie cells
~~~~~~~~~

The SRAMs have 1,336 inputs that are held constant: the BIST inputs, the
write masks, the FIFO's unused write data and read enable, the ``DLY``
pins (tied to 1 as the datasheet asks) and two unused address bits. Each
tie cell holds up to
eight of them that sit next to each other on one macro edge
(``FANOUT_LIMIT``), because the library's default fanout limit of eight
holds for every net and sign-off checks it. The pins are taken along the
macro edges in turn, eight at a time, and where a group runs onto a second
macro, the pins there get a tie of their own after global placement, so
that no tie net crosses between macros. The nets of the ties are kept
whole (``dont_touch``), so the repairs neither buffer nor split them.
Every flip-flop of the design has a reset, so no reset pin is tied. In
release 1.0 the repair gave every constant pin a tie cell of its own.

Each depth below was built from synthesis to routing with the release 1.0
RTL and flow, with only ``RF_DEPTH`` changed (runs 22 and 23).

.. list-table::
   :header-rows: 1

   * - ``RF_DEPTH``
     - 24
     - 26
     - 28
   * - Cells after synthesis
     - 31,360
     - 31,730
     - 32,148
   * - Cells as placed
     - 38,226
     - 38,401
     - 39,062

Depth 26 is kept because it is the least depth that holds the decode
program, which uses ``r1`` to ``r25``.

RTL freeze
~~~~~~~~~~

The RTL and the outline are frozen from commit 6423ed1 on. A later change
to the RTL needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Test
   * - The D-stage hold takes only the late flag of the nearer writer in E,
       slot 1 ahead of slot 0
     - the bench's cycle check of ``tb_timing`` saw a hold after a slot 0
       load that slot 1 overwrites, which the hold rule does not ask for
     - ``test=program``, the cycle check of ``tb_timing``
   * - Clock gates, as "Clock gating" gives them, on the task table, the
       loop stacks, the level store, the 4x4 buffer, the block copy and
       tags, the header queue and its spare word: 140 gates for 1,999
       flip-flops, whose hold multiplexers go. Synthesis gives 28,169
       cells, 4,562 of them registers, 165 clock gates and 1,224,672 um2;
       the same tools give 31,737 cells, 32 clock gates and 1,250,298 um2
       for the RTL before.
     - the power report of release 1.0's sign-off: 46.7 mW at the
       workload, of which 18.7 mW in registers, mostly the clock pins of
       registers with an enable. These groups took 9.4 mW, about 4.7 uW a
       flip-flop against 0.4 uW behind a register-file gate, while the
       sign-off activity shows their flip-flops changing in 0.34% of
       cycles or less, on average over each group (4.6% for the D/E
       operand registers). The gates are estimated to leave 0.7 mW of the
       9.4 mW.
     - the locked bench, all twelve runs, and the equivalence of the
       placed netlist with the RTL
   * - Status reply bit 26 becomes the truncation flag in revision A1 and
       in the revisions built from A1's function. ``rtl/`` stays as
       revision A's RTL, and the change is kept as a patch in
       ``eco/a1``.
     - status software must tell a truncated slice from a corrupt code
       without decoding the stream again. The same change sets both flags
       when a configuration packet cuts a slice that the program has left
       with ``sync``, which revision A misses (found by A1's bench)
     - revision A1's bench, with the A1 status word of every case of
       ``test=program`` and the directed truncation cases of
       ``test=errors``, as the verification document's "Truncation flag of
       revision A1" gives
   * - The parser's ordering rules as "Ordering of packets" and ``sync``
       and ``halt`` give them: a ``STATUS`` packet waits only while the
       window holds the end of a slice that the running core has not
       reached, a configuration packet ends a slice not yet begun while
       the started core holds in D for bits (the decoder's
       ``d_bits_wait``, registered in the parser), and ``halt`` ends the
       slice in progress as ``sync`` does (``stop_enter`` and
       ``bs_flush``). The reference model takes the rules for the
       configuration packet and for ``halt``, and the patches of A1, A2
       and E carry the same changes as before on the mended sources.
     - four legal orders of packets stopped the block for good: a
       ``STATUS`` packet after ``START``, after a slice left with ``sync``
       and a new ``START``, or after an empty ``BITS`` packet; a
       configuration packet while the core waits for bits of a slice not
       begun; the next slice after a ``halt``; and a ``halt`` inside a
       slice
     - the order cases (``test=orders``, also run at the end of
       ``test=program``), whose seven cases fail on the RTL of release 1.8
       and pass on the mended RTL, on A and on A1's, A2's and E's copies
       (verification, "Packet orders"), and the whole bench

The cycle budget follows from the stream: 1080p30 is 8,160 macroblocks a
frame and 244,800 a second, so 118 MHz leaves 482 cycles a macroblock, and
20 Mbit/s averages 82 bits a macroblock.

Decode program
--------------

The program is loaded with ``PROG`` packets and started with ``START``.
Each NAL unit arrives as the RBSP of one slice's data, NAL header byte
first, in one or more ``BITS`` packets of which the last carries the end
mark. The program reads the NAL header, decodes a sequence parameter set
(type 7), a picture parameter set (type 8) or a slice (types 1 and 5), and
ends every NAL unit with ``sync``. Other NAL types are dropped by ``sync``.

Supported streams are H.264 Baseline with one slice group, frame coding,
pic_order_cnt_type 0 or 2, and one parameter set of each kind at a time.
I_PCM macroblocks are not supported and set the program's error word. A
sequence parameter set is read up to ``vui_parameters_present_flag``, and
the rest is dropped.

Header words
~~~~~~~~~~~~

Each word the program sends is a tag in bits 31:24 and a value in bits 23:0
(signed values in two's complement).

.. list-table::
   :header-rows: 1

   * - Tag
     - Value
     - Sent
   * - 0x01
     - first_mb_in_slice
     - at the start of each slice
   * - 0x02
     - slice_type
     - after 0x01
   * - 0x03
     - frame_num
     - after 0x02
   * - 0x04
     - idr_pic_id
     - after 0x03, IDR slices only
   * - 0x05
     - SliceQPY
     - last word of the slice header
   * - 0x10
     - macroblock address
     - at the start of each coded macroblock
   * - 0x11
     - macroblock address
     - for each skipped macroblock
   * - 0x12
     - mb_type as coded in its slice type
     - after 0x10
   * - 0x13
     - prev_intra4x4_pred_mode_flag and rem_intra4x4_pred_mode of blocks 0
       to 5, four bits a block (flag in the top bit, block 0 in bits 3:0)
     - Intra 4x4
   * - 0x14
     - the same for blocks 6 to 11
     - Intra 4x4
   * - 0x15
     - the same for blocks 12 to 15
     - Intra 4x4
   * - 0x16
     - intra_chroma_pred_mode
     - intra macroblocks
   * - 0x17
     - sub_mb_type of partitions 0 to 3, two bits each, partition 0 in
       bits 1:0
     - P_8x8 and P_8x8ref0
   * - 0x18
     - ref_idx_l0 of partitions 0 to 3, four bits a partition
     - P macroblocks with more than one active reference
   * - 0x19
     - mvd_l0 horizontal, signed
     - each motion vector difference, in syntax order
   * - 0x1A
     - mvd_l0 vertical, signed
     - after each 0x19
   * - 0x1B
     - coded_block_pattern (0 to 47, after mapping)
     - macroblocks that code it
   * - 0x1C
     - QPY after mb_qp_delta
     - macroblocks that code mb_qp_delta
   * - 0x1F
     - number of coefficient blocks put
     - at the end of each coded macroblock
   * - 0x0F
     - number of macroblocks in the slice, skipped ones included
     - at the end of each slice
   * - 0x0E
     - 1 for I_PCM, 2 for an unsupported stream feature
     - where decoding stops; the program then waits in ``sync``

Coefficient blocks
~~~~~~~~~~~~~~~~~~

The program puts a block only when its TotalCoeff is above zero, with the
tag below, and ends every coded macroblock with ``cmb``.

.. list-table::
   :header-rows: 1

   * - Tag
     - Block
   * - 0 to 15
     - luma 4x4 block, Intra16x16 AC block in luma4x4BlkIdx order
   * - 16
     - Intra16x16 DC
   * - 17, 18
     - Cb DC, Cr DC
   * - 19 to 22
     - Cb AC blocks 0 to 3
   * - 23 to 26
     - Cr AC blocks 0 to 3

Decode program details
----------------------

This section fixes the points that the header word table leaves open. The
reference decoder follows it word for word.

Parameter sets and other NAL units put no header words. Their set
identifiers are read and ignored, and a new set replaces the one in force.
The sequence parameter set is read up to ``vui_parameters_present_flag``
and the picture parameter set up to ``redundant_pic_cnt_present_flag``.
The end mark of a NAL unit may fall up to 31 bits after its stop bit, so
the slice data need not end on a byte boundary.

Slice header
~~~~~~~~~~~~

A slice sends 0x01, 0x02, 0x03, 0x04 (IDR only) and 0x05 in that order.
Tag 0x02 holds slice_type as coded (0 to 9), and 0x05 holds
26 + pic_init_qp_minus26 + slice_qp_delta. The other fields of the slice
header are read and dropped: pic_parameter_set_id, pic_order_cnt_lsb,
delta_pic_order_cnt_bottom, redundant_pic_cnt, the reference count
override, ref_pic_list_modification, dec_ref_pic_marking and the
deblocking filter fields.

Macroblock words
~~~~~~~~~~~~~~~~

Each skipped macroblock sends 0x11 with its address. A coded macroblock
sends its words in the order below, and each row is sent only for the
macroblocks that it names.

.. list-table::
   :header-rows: 1

   * - Tag
     - Sent for
   * - 0x10, 0x12
     - every coded macroblock
   * - 0x13, 0x14, 0x15
     - I_NxN
   * - 0x16
     - intra macroblocks
   * - 0x17
     - P_8x8 and P_8x8ref0
   * - 0x18
     - P_L0_16x16, P_L0_L0_16x8, P_L0_L0_8x16 and P_8x8 while
       num_ref_idx_l0_active_minus1 (after the override) is above 0
   * - 0x19, 0x1A
     - inter macroblocks, one pair for each motion vector difference
   * - 0x1B
     - every macroblock except Intra16x16
   * - 0x1C
     - Intra16x16, and any other macroblock with a nonzero
       coded_block_pattern
   * - 0x1F
     - every coded macroblock

The field packing is as follows.

* 0x12 holds the coded mb_type, so intra macroblocks of a P slice carry 5
  to 30.
* 0x13 to 0x15 hold one nibble a 4x4 block in luma4x4BlkIdx order, with
  prev_intra4x4_pred_mode_flag in bit 3 and rem_intra4x4_pred_mode in bits
  2:0. The rem field is 0 when the flag is 1.
* 0x17 holds the four coded sub_mb_type values (0 to 3).
* 0x18 holds the decoded ref_idx_l0 of partition i in bits 4i+3:4i, and 0
  for partitions that the macroblock does not have. With two active
  references ref_idx_l0 is the inverse of the te(v) bit. P_8x8ref0 and a
  slice with one active reference send no 0x18.
* 0x19 and 0x1A follow every 0x17 and 0x18 of the macroblock, because
  sub_mb_pred reads the four sub_mb_type and the four ref_idx_l0 before any
  mvd_l0. The pairs go in partition order, and within P_8x8 in
  sub-macroblock order and then sub-partition order. Each pair is the
  horizontal component, then the vertical one.
* 0x1C is sent even when mb_qp_delta is 0. It holds
  (QP + mb_qp_delta + 52) mod 52, where QP starts at SliceQPY for each
  slice and carries over skipped macroblocks and macroblocks without
  mb_qp_delta.
* 0x1F holds the number of blocks put, which can be 0. The program issues
  ``cmb`` for every coded macroblock, and an empty bank sends nothing.

Signed values (mvd_l0) are 24-bit two's complement. nC is derived as in
H.264 clause 9.2.1. A macroblock of another slice is unavailable, skipped
macroblocks and blocks that coded_block_pattern leaves out count 0, and the
counts of an Intra16x16 macroblock are those of its AC blocks.

Coefficient blocks
~~~~~~~~~~~~~~~~~~

An Intra16x16 AC or chroma AC block starts at scan position 1, so raster
position 0 of its words is 0. A chroma DC block holds c[k] in row 0,
column k, and its rows 1 to 3 are sent as zero words.

End of slice
~~~~~~~~~~~~

The slice data loop ends when more_rbsp_data is 0, after a coded
macroblock or after a nonzero mb_skip_run. 0x0F then gives the number of
macroblocks of the slice, skipped ones included.

Errors
~~~~~~

An I_PCM macroblock sends 0x10 and 0x12, then 0x0E with 1. The slice
sends nothing more, no 0x1F and no 0x0F, and the program waits in
``sync``. An unsupported feature sends 0x0E with 2 immediately after the
field that shows it and ends the NAL unit in the same way.

.. list-table::
   :header-rows: 1

   * - Field
     - Unsupported values
   * - forbidden_zero_bit
     - 1
   * - profile_idc
     - 44, 83, 86, 100, 110, 118, 122, 128, 134, 135, 138, 139, 244
       (the sequence parameter set has chroma_format_idc)
   * - pic_order_cnt_type
     - 1
   * - frame_mbs_only_flag
     - 0
   * - entropy_coding_mode_flag
     - 1
   * - num_slice_groups_minus1
     - above 0
   * - weighted_pred_flag
     - 1
   * - slice_type
     - 1, 3, 4, 6, 8, 9 (after 0x02)
   * - modification_of_pic_nums_idc
     - above 3
   * - memory_management_control_operation
     - above 6

A slice that arrives before both parameter sets sends 0x0E with 2 and no
other word.
