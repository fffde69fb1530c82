Jambolan-VLD verification
=========================

The block is verified at three levels: the reference model against the
H.264 syntax, the RTL against the model through the top-level bench, and
the layout against the RTL and the targets through the sign-off command
and a few checks of the project's own.

Reference model and decode program
----------------------------------

The reference decoder turns the RBSP of each NAL unit into the header and
coefficient words of the decode program's output. The generator encodes
random Baseline streams from syntax values it chose, and the decoder must
return those values. The instruction-level model runs the decode program
on the packet stream, and its port streams must equal the reference
decoder's on every generated case.

.. list-table::
   :header-rows: 1

   * - Test
     - Runs
     - Seen to fail on
   * - reference model self-test
     - 19 tests, 150 random streams, hand-typed CAVLC codes
     - one trailing-one sign bit flipped in a known block
   * - core model self-test
     - 40 tests: every instruction class, hazards and the cycles they
       cost, loops, the parser's ordering rules, the decode program on all
       five cases
     - one bit flipped in each case's last NAL unit (5 failures); a hold
       after every load or symbol value (2 failures)

Bench
-----

The bench drives packets at the ports and compares every output word with
the expected streams. Its twelve runs are listed in ``design.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - 370 macroblocks at 82 bits each, outputs always ready; prints the
       cycles per macroblock
   * - ``test=traffic`` (three seeds)
     - short cases and the corner case (idr_pic_id 65,535), random gaps
       and back-pressure, re-split packets, unknown types, bad sync words,
       status replies inside and after slices, configuration behind a
       slice, NAL units sent slowly enough that the core waits in D for
       words
   * - ``test=stall``
     - long back-pressure on both outputs, the FIFO full, status replies
       against a full header queue, and twice the FIFO filled with nothing
       read, counting the words taken
   * - ``test=resets`` (two seeds)
     - each reset port alone and both together, 40 ns and longer, ten
       phases of ``clk_stream``, resets during a pointer crossing,
       ``in_valid`` high through the reset, reload and exact decode after
   * - ``test=resync``
     - a core reset at each word of a packet whose payload looks like
       headers; a 255-word idle run that must not resynchronize
   * - ``test=random_start`` (two seeds)
     - random inputs without reset, then a minimum-length reset and decode
   * - ``test=errors``
     - configuration before an end mark, zeroed slices, the discard count
       saturating, a last slice with nothing after it
   * - ``test=program``
     - directed programs against the core model: loops near their ends,
       three nested loops left by a branch, a call and a break from the
       innermost, the loop stack loaded by ``LOOP`` packets, registers r25 and r26 to r63, illegal
       bundles, both slots on one memory, holds, long codes, extra
       ``runb``, a ``ctok`` one to four bundles after ``bput``, empty end
       packets, the latency from the input port to a header word, every
       bypass source into every operand, the cycles between header words
       of seven programs, and two crossings from program bank 1 into bank
       0
   * - ``test=orders``
     - ``STATUS`` and configuration packets before a slice begins, and the
       slices around ``halt``, in seven cases after a reset each ("Packet
       orders" below); ``test=program`` runs them after its programs, and
       ``make check-orders`` runs them alone, since sign-off takes at most
       twelve bench runs

Each check of the bench was seen to fail: a flipped coefficient or header
bit, a flipped status bit, header data changing while not accepted,
``in_ready`` high in reset, an unknown ``hdr_valid``, and a corrupted
expected word. Sign-off measures line and branch coverage above 90% and
the mutation bars on these runs.

At the ports the bench bounds the time from an input handshake to the
header word that carries the decoded value at 13 core cycles (up to 4 for
the pointer crossing, 6 for the specified latency, 3 to the header port)
and measured 11 to 12. The six cycles themselves are checked by a checker
bound inside the design, as "FIFO-to-register latency" below describes.

FIFO full
~~~~~~~~~

Ahead of each of the first two cases, ``test=stall`` loads a short program
that runs a loop of 4,000 cycles, so the case's first ``PROG`` packet waits
at the parser while the source offers a word in every cycle. From the idle
run in front of that header the port must take exactly 256 + 515 words, as
the interface document's "Handshakes" section gives, and ``in_ready`` must
then stay low for 100 edges. The first fill ends with the read pointer at
300 and the write pointer at 812, and the second, after the FIFO has
drained, at 800 and 288, so it crosses the wrap of the pointers' extra
bit. Behind each fill the case's program load and slices pass through the
FIFO and every output word is compared, so a word lost or repeated across
the boundary fails the run. The count failed on the FIFO full look-ahead
stuck at 0 (mutant 108 of the sign-off draw), which took 772 words in both
fills.

Packet orders
~~~~~~~~~~~~~

The order cases (``test=orders``, and the end of ``test=program``) send packet orders that the specification's
"Ordering of packets" and "``sync`` and ``halt``" sections allow and that
stopped the block before release 1.9. Each case runs after its own reset,
with one input word offered in every cycle and both outputs always ready,
and every header-port word and status reply is checked in order. A
watchdog fails the run when 200 core cycles pass with no input word taken
and no header-port word, and names what is still outstanding, so a hang
ends the run with an error instead of stalling the simulation.

.. list-table::
   :header-rows: 1

   * - Case
     - Order
   * - ``tb_order_status``
     - ``STATUS`` after ``START``, before the slice's first ``BITS``
       packet
   * - ``tb_order_status_synced``
     - ``STATUS`` after a slice that the program left with ``sync`` and a
       new ``START``
   * - ``tb_order_status_empty``
     - ``STATUS`` after a ``BITS`` packet of length 0 without the end mark
   * - ``tb_order_config``
     - a ``TASK`` packet while the core waits in D for bits of a slice not
       begun
   * - ``tb_order_config_empty``
     - as ``tb_order_config``, with an empty ``BITS`` packet ahead of the
       ``TASK``
   * - ``tb_order_halt_next``
     - the next slice after a program that left the last one with
       ``halt``
   * - ``tb_order_halt_inside``
     - a ``halt`` inside a slice of 700 words, then a new ``START``

``tests/cases/tb_make_orders.py`` writes the cases and stops if A's, A1's
or E's model gives other header words or replies than those it states.
``make check-orders``, which continuous integration runs, compares the
committed cases with its output and runs ``test=orders`` on A and on A1's,
A2's and E's copies, where every case must pass.

On the RTL of release 1.8 (commit e630ea1) all seven cases failed on A,
A1, A2 and E, 28 of 28, each with ``no header port word for 200 cycles``
or ``in_ready low for 200 cycles with 188 words left to send``. On the
mended RTL all pass, and the whole bench passes on A at 148.3 cycles per
macroblock.

FIFO-to-register latency
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's "Latency from the FIFO" section requires at most six
cycles from a bitstream word leaving the FIFO to its symbol in a register.
A checker (``tb/fifo_latency.sv``), bound to ``jvld_packet`` and
``jvld_decode``, pairs the two events as follows. A bitstream instruction
that writes a register (``ue``, ``se``, ``getb``, ``getbr``, ``clz``,
``mrbsp``, ``ctok``) and held in D for bits in the cycle before it left D
is paired with the last word that the window took from the parser during
that hold. The latency runs from the cycle in which that word's FIFO read
is issued to the cycle whose closing edge writes the register, so the
specification's five steps count 5. Further symbols of the same word find
their bits in the window and are not paired. A hold that ends without a
word (the one-cycle hold of the registered lower bound, or the end of a
slice) is counted but not paired. An assertion fails above six cycles.

The sign-off's design check counts a bind into a unit as reaching inside
the design, so the checker is not part of the sign-off bench. ``make
check-latency`` (``tools/fifo_latency.sh``) runs the twelve runs of
``design.json`` in the simulator with the checker bound, in about 8 s. It
fails on a compile error, a crash, a time-out, a failed assertion, a run
without ``BENCH PASS``, a run in which the checker did not report, or no
paired word in any run. The bench holds
only the checker's package (``tb/fifo_latency_pkg.sv``) and prints
"not bound in this build" where the checker is absent: in the sign-off's
bench runs, in the mutant runs, whose design is flattened, and on both
netlists.

.. list-table:: ``make check-latency`` on the RTL
   :header-rows: 1

   * - Run
     - Paired symbols
     - Worst (cycles)
   * - ``test=traffic,seed=1``
     - 11
     - 5
   * - ``test=traffic,seed=2``
     - 54
     - 5
   * - ``test=traffic,seed=9``
     - 6
     - 5
   * - ``test=program,seed=8``
     - 26
     - 5
   * - the other eight runs
     - 0
     -

The core does not wait for a word in the other eight runs, because the
source stays ahead of it there. ``test=traffic`` fails when no symbol was
paired. With the bound set to 4, the assertion failed in
``test=traffic,seed=1`` on a word read in core cycle 9,332 and written to
``r23`` in cycle 9,337, and the check stopped there.

Bypass
~~~~~~

Each of the four operand muxes has nine inputs: the register file, the E/M
result of each slot, the M/W result and the load data of each slot, and the
retire register of each slot. The directed program ``tb_bypass`` writes a
register and reads it on one operand (``ra`` and ``rb`` of each slot) at a
chosen distance in bundles, then sends the result as a header word. The
distance selects the source.

.. list-table::
   :header-rows: 1

   * - Distance
     - Source of the operand
   * - 1
     - E/M result of the writing slot; a load or symbol value holds the
       reader once and then comes from M/W
   * - 2
     - M/W result, or the load data of the writing slot
   * - 3
     - retire register of the writing slot
   * - 4
     - register file

The writers are an ALU result in either slot and a load in either slot (at
distances 1 to 4), both slots writing one register with ALU results, with
two loads, or with an ALU result in slot 0 and a load in slot 1 (1 to 3), a
load in slot 0 under an ALU result in slot 1 (2 and 3), and ``getb`` (1 to
3). That is 120 reads, each of a value that no other write in flight
carries. A corrupted expected word in the case's header file was seen to
fail the run (``header word 250 is 00004224, expected 00004222``).

Cycles between header words
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core model counts the issue cycle of each bundle by the specification's
rules: one cycle a bundle, one hold cycle when a bundle reads a load or
symbol value of the bundle just before it, and two more after a redirect,
since the target is addressed in F1 while the redirect is in E. For each
header word the model gives the issue cycle of its ``hdr`` bundle, and
``tb_make.py`` writes the cycles from each word's bundle to the next one's
into the case's ``cycle.hex``. An interval across a wait of the core
(``halt``, ``sync`` or missing bits) is written as 0xFFFF_FFFF and not
checked.

The program run records the ``clk_core`` cycle of every header word taken
at the port. A word reaches the port a fixed number of cycles after its
bundle leaves D while ``hdr_ready`` stays high, so the bench compares the
intervals between successive words and the offset cancels. The timed cases
run with the outputs always ready, and their programs avoid the holds that
the model does not count: bits not yet in the window (their symbols come
long after the start, and the whole slice fits in the window), a full
header queue, ``cmb`` waiting for the port, and program writes.

.. list-table::
   :header-rows: 1

   * - Case
     - Intervals
     - Checks
   * - ``tb_loops``
     - 32
     - loop set-up, branches, ``jal``, ``jr`` and ``task`` as redirects,
       iterations without cost
   * - ``tb_registers``
     - 46
     - writes to r26 and above, and both slots writing one register, read
       at distances 1 to 4
   * - ``tb_memory``
     - 10
     - load holds, a load suppressed in slot 1
   * - ``tb_bypass``
     - 119
     - one hold for every load or symbol read at distance 1
   * - ``tb_timing``
     - 71
     - each load (both slots, both memories) and each symbol instruction
       followed by an independent bundle and by a dependent one on every
       operand, ``hdr``, a store, an address and a branch; loads to r0
       and r26; a redirect and a loop's back edge after a load; a load in
       slot 0 under an ALU result in slot 1, read by the next bundle
   * - ``tb_loop_nest``
     - 37
     - three nested loops with a taken branch inside the innermost, a call
       out of it and back, a break out of the whole nest, a branch from the
       innermost into the middle body (the innermost level stays active,
       so the two outer ends are passed over), all three levels ending on
       one bundle, and a fourth level under them
   * - ``tb_crossings``
     - 14
     - a loop-back from bank 1 into bank 0, the wrap from bundle 1,023 to
       0, a loop whose body runs over the wrap and a zero-count loop whose
       end is 1,023 ("Bank crossings" below)

All 329 intervals match in the run ``test=program`` (315 of six cases
before release 1.6). The check was seen to fail on an interval of
``tb_timing`` changed from 3 to 4 (``header word 3, taken at cycle
150309, came 3 cycles after the one before, the model gives 4``), on an interval of ``tb_loop_nest`` changed from 30 to 31, on a
missing cycle file and on one with a line cut off. The model's redirect
penalty was 3 cycles until this check showed 2 on every redirect, as the
pipeline gives.

The check found one fault in the RTL. When slot 0 of a bundle loaded a
register that slot 1 wrote with an ALU result, the next bundle that read
the register held for a cycle, although the value it reads, slot 1's, is
ready and the specification's hold rule asks for no hold. The hold compare
of the decode stage (``operand_wait``) took the late flag of each slot's
write without regard to slot 1 writing the same register. The last
interval of ``tb_timing`` failed (``header word 71, taken at cycle 150552,
came 4 cycles after the one before, the model gives 3``), with every value
right. The compare now takes only the nearer writer's flag, as the bypass
select does, and the block was laid out and signed off again (run 23).

Block copy after ``bput``
~~~~~~~~~~~~~~~~~~~~~~~~~

``bput`` copies the 4x4 buffer into four row registers in its M cycle, and
the write engine writes one row a cycle into the bank over the next four
cycles. The next block's ``ctok`` can clear the buffer during those cycles,
so a copy that the engine took late would write zeros. A ``ctok`` whose M
cycle comes d cycles after the ``bput``'s clears the buffer at the end of
that cycle, and row r is written in cycle r + 1.

.. list-table::
   :header-rows: 1

   * - ``ctok`` after ``bput`` (bundles)
     - Rows written after the clear
   * - 1
     - 2 and 3
   * - 2
     - 3
   * - 3 and 4
     - none

The directed program ``tb_coef_copy`` decodes five Luma 4x4 blocks with
six levels each, at least one in every row, and puts each one. Between each
``bput`` and the next ``ctok`` it places zero to three ``nop`` bundles, so
the distances are 1 to 4, and no hold falls between them. The run
``test=program`` compares the 20 coefficient words with the core model.

The check was seen to fail in the mutant run ``signoff run
signoff/jambolan_vld.toml --only coverage,mutants`` on mutant 112 of the
control draw, which reloads the row registers in every cycle instead of on
a ``bput`` only. The run ``test=program`` caught it with the rows that the
table gives::

   coefficient word 282 is 010000000000000000, expected 010000000200000007
   coefficient word 283 is 010000000000000000, expected 01ffff00000000fffd
   coefficient word 287 is 020000000000000000, expected 02ffff00000000fffb

The same run caught 27 of 30 mutants overall (2 others proved equivalent,
1 set aside) and 20 of 20 in control logic (3 set aside). The survivors
were 3, 9 and 14, which "Known weaknesses" covers.

Truncation flag of revision A1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A1 keeps its model and bench changes as patches in ``eco/a1``,
beside the RTL's, and ``make a1-source`` applies all three to a copy of
``rtl/``, ``tb/`` and ``model/``. ``signoff/jambolan_vld_a1.toml`` runs the
twelve runs of ``design.json`` on that copy. The patched model sets the
truncation flag with the bitstream error flag where a consumed bit lies
past the end of the slice's data and where a configuration packet ends a
slice. Its self-test has 42 tests, and the three that concern the flag
fail against revision A's model.

The bench patch adds ``tb/truncation.svh`` and seven single lines to the
bench, so that it can be rebased onto new cases of revision A's bench.
Every status reply is still compared in all 32 bits, and bit 26 is
expected as follows.

.. list-table::
   :header-rows: 1

   * - Replies
     - Bit 26 expected from
   * - ``test=traffic``, ``stall``, ``resets``, ``resync`` and
       ``random_start``
     - the bench's own record of the flags, which gives 0. The generator
       checks that the A1 model decodes each of the five decode cases with
       both flags clear.
   * - the closing reply of each case of ``test=program``
     - the case's ``status_a1.hex``, the A1 model's word, which must equal
       ``status.hex`` outside bit 26. The flag is set for ``tb_holds``,
       ``tb_bad_codes`` and ``tb_empty_end``.
   * - the replies after the cut slice and after the slice with cleared
       words in ``test=errors``
     - ``tb_truncation/errors.hex``, the A1 model's replies to the same
       packets, with the flag set in both
   * - the nine replies of ``tb_truncation`` in ``test=errors``
     - the A1 model's header port words, in order and at exact places

``tests/cases/tb_make_a1.py`` writes these files from the model copy that
``make a1-source`` leaves in ``build/a1/src/model``. It runs the cases of
``tb_make.py`` and stops if any output other than bit 26 differs from the
committed files, and it checks each reply of ``tb_truncation`` against the
value that the specification's "Status reply" section gives.

.. list-table:: ``tb_truncation``
   :header-rows: 1

   * - Reply
     - Before the reply
     - Word
   * - 1
     - a slice of one word, of which the program reads 48 bits
     - 0x8C00_0000
   * - 2
     - nothing, so the reply shows the clear
     - 0x0800_0000
   * - 3
     - a ``ue`` code with 16 leading zeros and the slice's last word, with
       no bit past the end
     - 0x8800_0000
   * - 4
     - a slice whose ``ue`` waits for bits, with the reply inside the slice
       directly ahead of the configuration packet that cuts it
     - 0x0000_0000
   * - 5
     - the cut, after which ``ue`` decodes within the bits delivered
     - 0x8C00_0000
   * - 6
     - a read past the end in one slice and a cut of the next one
     - 0x8C00_0000
   * - 7
     - a read past the end in the bundle ahead of ``sync``, with the reply
       waiting at the parser
     - 0x8C00_0000
   * - 8
     - nothing
     - 0x0800_0000
   * - 9
     - a configuration packet before the end mark, 64 idle words after
       the program has left the slice with ``sync``
     - 0x8C00_0000

The first A1 patch of the RTL passed every run except ``test=errors``,
which failed on reply 9 of ``tb_truncation`` alone::

   status reply 12 is 08000000, expected 8c000000 (mask ffffffff)

The RTL patch now sets both flags there too (see below), and the bench
passed on the patched RTL (``signoff run signoff/jambolan_vld_a1.toml
--only design,bench``, 16 of 16 items, before ``test=orders`` was added).
The order cases pass on A1's copy in ``make check-orders``.

On revision A's RTL, run through a design description whose RTL files are
those of ``rtl/``, the bench fails at each of the ten replies that expect
bit 26 set (replies 1, 2, 4, 8, 9, 10 and 12 of ``test=errors`` and 6, 9
and 13 of ``test=program``) and nowhere else. Each of these also failed the
run: a flipped bit in one ``status_a1.hex``, a missing ``status_a1.hex``,
an ``errors.hex`` of another case, a ``port.hex`` one line short and a
missing ``count.hex``. The generator stopped on revision A's model at the
first reply of ``tb_truncation``.

Reply 9 found a fault of revision A's RTL. When the program has already
left a slice with ``sync`` and the parser is discarding the rest of its
data, a configuration packet before the end mark set neither flag, while
the specification's "Ordering of packets" section and the model set the
bitstream error flag there. Revision A1 corrects it in the same
change: the cut while discarding (``cut_off & discard``) sets the
bitstream error flag and the truncation flag at once. Revision A keeps the
fault. Its own bench does not send this order, and the case is not added
to it, because it would fail on the RTL that A is signed off with; it is
listed among the open items.

A1's sign-off in run 56 covered 98.79% of lines and 97.41% of branches.
Its draw over all modules caught 25 of 30, as A's did, with survivors 3,
8, 12, 14 and 30 (mutant 8's proof did not end inside sign-off's 20 s of
CPU), and 18 of 20 in control logic, so the bar over all modules stands
open with a ``tool:`` row in ``signoff/pending``. Revision A's sign-off in
run 56 covered 98.78% of lines and 97.18% of branches, and A2's, on A1's
patched copy with the bank enable, 98.79% and 97.41%.

An event in the same cycle as a reply cannot be made at the ports for bit
26. A truncation needs the end of the slice's data, and a reply that
follows the end mark waits until the core is in ``sync`` or halted, where
no bitstream instruction runs. A reply inside the slice is answered before
the end is known, and the parser takes a status packet and the
configuration packet behind it one after the other. Replies 4, 5 and 7 come
as near as the ports allow, on either side of the event, so a set that lost
to the clear in the same cycle would go unseen.

The random runs expect bit 26 clear, so they would find a flag set without
cause but never one that is missing. ``errors.hex`` copies the way the
bench cuts the slice and clears its words, and a change to either needs the
generator changed with it. The file's header and coefficient counts catch
another case, not another construction.

Revision C
----------

Revision C runs A1's patched RTL, model and bench unchanged, because its
grade changes no cycle at the ports, so the bench's runs, its cycle checks
and the workload are those of A1, and sign-off runs them on C's copy
(``build/c/src``) and on C's netlists. ``make c-check-latency`` runs the
FIFO-to-register latency check on the same copy (``DESIGN_JSON`` names
C's design description), and ``make c-check-reset-x`` the four-state reset
check. The scan shift runs through every chain of C's final netlist.

C's equivalence is proved in two steps. The routed netlist is compared
with C's copy of the RTL as A's and A1's are, with the registers free. The
ECO stage only resizes, adds and moves cells, so its netlist is compared
with the routed one register by register (``tools/eqcheck_netlists.sh``),
which fails on any difference of logic: a copy of the ECO's netlist with
one NAND2 made an AND2 was refused with its first difference named. The
first sign-off of C in release 1.3 (run 40) found 167 registers whose next
state differed from the RTL, in gate simulation, ``equiv`` and ``rtl``.
The clock tree stage had hung late leaves on nets behind other clock
gates, which kept the clock of the registers on them but changed its
enable, so the tree stage no longer moves a clock pin onto a net behind
another gate. On C's layout of run 56 both steps passed: the routed
netlist against C's copy and the ECO stage's netlist against the routed
one.

Revision D
----------

Revision D runs A1's patched RTL, model and bench unchanged from A1's copy
(``build/a1/src``), because its outline changes no cycle at the ports, and
sign-off runs them on D's netlists. ``make d-check-latency`` runs the
FIFO-to-register latency check on that copy, ``make d-check-reset-x`` the
four-state reset check, and the scan shift runs through every chain of D's
final netlist. D's equivalence is proved in C's two steps: the routed
netlist against A1's RTL with the registers free, and the ECO stage's
netlist against the routed one register by register.

Revision A2
-----------

Revision A2 changes only the program banks' enables, so its RTL is A1's
copy with ``eco/a2/rtl.patch`` applied (``make a2-source`` writes
``build/a2/src``), and the model and the bench are A1's. Every cycle at
the ports is A1's, and the locked bench with A1's bench patch passes
unchanged on A2's copy. A2's sign-off in run 56 passed every bench run,
the bench goal (148.3 cycles a macroblock), coverage (98.79% of lines,
97.41% of branches) and both mutant bars. Over all modules it caught 26 of
30 (86.7%), with survivors 3, 12, 14 and 31, mutants 8 and 17 proved
equivalent and 13 set aside by rule. In control logic it caught 17 of 20
(85%), with survivors 95, 109 and 111. Mutant numbers are those of the
run-56 draw. Its mutant 28 inverts ``~next_pc[9]`` in bank 0's read term
and was caught by ``test=program,seed=8``, the crossing case's run ("Bank
crossings" below). Mutant 31 held ``in_slice`` at 0 in the parser's
``status_allowed``, a term that no input could show and that release 1.10
removes.

The bench alone cannot see a missing enable term. The kit's SRAM model
updates ``A_DOUT`` only with ``A_MEN`` and ``A_REN`` high and otherwise
keeps its last read, which the datasheet does not promise. On the bench of
release 1.5, a copy without the ``f2_pc`` term passed every run, because a
hold at bundle 511 rereads a disabled bank whose output still shows bundle
511, and a copy without the ``next_pc`` term failed only ``test=stall``
and ``test=program``. Sign-off's mutant draw covers the whole design and
is not counted on for the new logic.

The bank enable check (``make a2-check-enable``) binds a checker,
``tb/bank_enable.sv``, into fetch and decode, as the latency check binds
its own, and reads the enables, read and write lines and addresses at the
macro pins. It fails if

- a bundle that D uses came from a read in which its bank's ``A_MEN`` was
  low or its address differed. The read is the one sampled at the edge
  before the capture into ``d_bank0`` and ``d_bank1``, so a hold counts
  its reread.
- a program write found its bank's ``A_MEN`` low, or wrote the other bank.
- a bank was enabled in a cycle where none of its terms held, so that the
  power follows the rule.

It runs over the twelve bench runs and the directed case
``tests/cases/tb_banks``, which a small testbench of its own
(``tests/bank_enable_tb.sv``) loads through configuration packets and
checks against the model's header words, because the locked bench runs
only its fixed list of cases. ``tests/cases/tb_make_banks.py`` generates
the case. The case counts each situation and fails if one is never seen.

.. list-table::
   :header-rows: 1

   * - Situation
     - In ``tb_banks``
     - Seen
   * - hold with F2 at bundle 511, and at bundle 1,023
     - a load followed by a bundle that uses it
     - 3 and 1
   * - loop-back whose start lies in the other bank
     - a loop from bundle 508 to 512
     - 2
   * - taken branch and jump into the other bank
     - a jump from bundle 5 to 600, a branch from 600 to 505
     - 1 and 1
   * - program write to each bank
     - all 1,024 bundles written
     - 512 and 512

Every run passes on A2's copy with no violation; the workload run
checks 42,312 bundles and 984 writes, and the order cases 38 bundles and
36 writes (measured with ``test=orders`` as a run of its own). The self-test (``make
a2-check-enable-selftest``) applies six patches of
``tests/cases/bank_enable_mutants`` to copies of A2's sources and runs the
directed case on each. Each fails on the checker's own line, and the
unchanged copy passes every run:

.. list-table::
   :header-rows: 1

   * - Copy
     - First line
   * - ``next_pc`` term removed
     - bundle 512 used by D came from a read of bank 1 with A_MEN 0
   * - ``f2_pc`` term removed
     - bundle 511 used by D came from a read of bank 0 with A_MEN 0
   * - may-redirect term removed
     - bundle 600 used by D came from a read of bank 1 with A_MEN 0
   * - write term removed
     - program write to 0 found bank 0 with A_MEN 0
   * - ``~next_pc[9]`` inverted in bank 0's term (sign-off's mutant 29)
     - bank 0 enabled with none of its terms
   * - bank 0's enable stuck at 1 (sign-off's mutant 95)
     - bank 0 enabled with none of its terms

Sign-off's draw on A2 in release 1.5 (run 45) fell twice on the new
logic, and both mutants survived its bench: 29 inverts ``~next_pc[9]`` in
bank 0's read term, and
95 holds bank 0's ``macro_enable`` at 1. Mutant 29 leaves bank 0 off for
bundle 0 after a wrap from bundle 1,023, which no bench run made before
release 1.6 ("Bank crossings" below), and 95 changes nothing at the ports
but the power. The last two copies above are
these mutants, and the checker's third rule catches both.

The duty report prints each bank's enable over the running cycles of each
run, and the cycles in which both banks read, each counted under the first
cause that applies in the order may redirect, bank boundary, loop-back
into the other bank, first cycle after a start, other. At the workload
(55,019 running cycles) bank 0 is enabled in 31.1% of them and bank 1 in
81.5%, 1.126 banks a cycle against A1's 2:

.. list-table::
   :header-rows: 1

   * - Both banks read
     - Cycles
   * - may redirect (``e_jump`` or a branch flag in E)
     - 6,897
   * - bank boundary
     - 30
   * - loop-back into the other bank
     - 0
   * - first cycle after a start
     - 0
   * - other
     - 0
   * - total
     - 6,927

Run on A1's copy before the third rule was added, the checker reported
both duties at 1.000, and of its 55,019 both-read cycles 6,897, 30, 0, 1 and
48,091 by the same causes. The 48,091 cycles without a cause are those in
which A2 reads one bank. The may-redirect term takes 12.5% of the running cycles:
it enables both banks for every branch, taken or not, and for ``sync``,
``halt``, ``loop`` and ``task``, as the rule says.

The latency check (``make check-latency-a2``, worst 5 cycles) and the
four-state reset check (``make check-reset-x-a2``) pass on A2's copy. The
scan shift runs through every chain of A2's routed netlist, and from
release 1.5 the scan shift bench also holds all eight SRAM enable pins
low at every shift edge, in every revision (``make check-scan-a2``). It
failed on a copy of A2's netlist with bank 1's ``A_MEN`` joined to
``scan_en``. A2's routed netlist is equivalent to A2's patched RTL
(``make eco-a2-equivalence``, registers free).

Bank crossings
--------------

Mutant 29 of A2's draw in release 1.5 inverts ``~next_pc[9]`` in bank
0's read term, so
bank 0 stays off in every cycle in which ``next_pc`` lies in bank 0,
``f2_pc`` in bank 1 and the bundle in E cannot redirect. The kit's SRAM
model then keeps the row that bank 0 read last, and D decodes it. Up to
release 1.5 no bench run fetched from bank 1 into bank 0 in such a cycle,
the mutant survived, and A2's bar over all modules held only while the
proof of mutant 8 finished. From release 1.6 the program run ends with the
case ``tb_crossings``, written by ``tests/cases/tb_make_crossings.py``.

The case loads all 1,024 bundles and makes two clean crossings, each with
three bundles of ALU instructions alone before it, none reading a load or
bitstream result, so that nothing can redirect from E or hold in D, and
with both output ports held ready as for the timed cases. A hold would
reread ``f2_pc`` in the next cycle, whose term is then true, and a
possible redirect in E enables both banks, so either would hide the
mutant.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bundles
     - Under the mutant
   * - loop-back, twice
     - ``loop r1, last`` at 499 with a count of 3; start 500 (``hdr``,
       0x1500 to 0x1502), end 552; 550 to 552 are ALU bundles
     - bundle 40 (``hdr``, 0x1040), bank 0's row 552 - 512, in place of
       bundle 500
   * - wrap
     - 1,018 to 1,023 in sequence after a jump, 1,021 to 1,023 ALU
       bundles; bundle 0 is ``hdr`` (0x1000)
     - bundle 511 (``hdr``, 0x1511), in place of bundle 0

After these the case runs a loop from bundle 1,018 over the wrap to
bundle 2 three times, which crosses the wrap three times more, and a
zero-count ``loop`` at bundle 73 whose end is 1,023, which goes on at
bundle 0. These rest on the specification's rule that bundle addresses
are taken modulo 1,024 ("Bundle addresses"). A's fetch, loop controller
and ``jal`` link already add in 10 bits, so A's RTL is unchanged by the
rule, and the core model already wraps in the same places (``% PROGRAM_DEPTH``
in its fetch, loop and link steps in ``model/core.py``).

The generator replays the 17 program cases of ``tb_make.py`` through one
model and runs the new case on it, so the registers, status and counters
carry over as in the bench, and takes ``status.hex`` from A's model and
``status_a1.hex`` from A1's. It stops if a label moves, if one of the
three bundles before a crossing is not an ALU bundle or reads a late
result, if the model's run holds or redirects around a crossing or makes
other crossings than those planned, or if bank 0 left off at a crossing
would not change a header word. ``make check-crossings-case`` compares the
committed files with its output. The program run now takes 156,439 core
cycles against 153,379 before, and about 2.0 s against 1.6 to 2.0 s of
wall time in sign-off's bench on A.

``make a2-check-crossings`` writes the case with the loop-back alone and
with the wrap alone, each into a project root of its own, and runs the
program run in the simulator on A2's copy and on the copy with mutant 29's
change (``tests/cases/bank_enable_mutants/next_pc_inverted.patch``). Each
case passes on A2's copy, and each fails on the mutant at the header
port:

.. code-block:: text

   loopback, mutant: ERROR 1320410.206 ns cycle 155819: header word 469 is 00001040, expected 00001501
   wrap, mutant: ERROR 1320494.946 ns cycle 155829: header word 470 is 00001511, expected 00001000

With the whole case the mutant fails at header word 469 first, and at
one word for each of the six crossings. The check's self-test (``make
a2-check-crossings-selftest``) runs it on the copy with bank 0's enable
stuck at 1, whose reads are right at every crossing, and passes only if
the check fails there. In A2's sign-off of run 56 the same change, drawn
as mutant 28, was caught by ``test=program,seed=8``. The program run with
the case passes in sign-off's bench of run 56 on A, A1, A2, B1, C, C1, D
and D1.

The case makes no hold across the wrap and puts no ``jal`` or ``loop`` at
bundle 1,023, because every pass over the wrap runs the same bundles 1,021
to 1,023 and 0, and a hold there would spoil the clean wrap. Those parts
of the rule rest on the RTL's 10-bit adders and the model, and no bench
run checks them. The bar over all modules has no margin: 26 of 30 is the
least that meets 85%, so one more survivor fails it, as it did for A in
run 56 (see "Known weaknesses").

Steppings B1, C1 and D1
-----------------------

The steppings B1, C1 and D1 are B, C and D with A2's function
(specification, "Steppings B1, C1 and D1"), so their design is A2's
patched copy and no RTL, model or bench changes. Each one's sign-off
runs the bench, coverage and the mutant draw on A2's copy (C1's at C's
period of 7.692 ns, ``build/c1/design.json``), and its gate-level runs on
its own final netlist. The checks of A2's function, the bank enable check
with its directed case and the crossing check, run on A2's copy and hold
for the steppings through their equivalence proofs. B1's netlist is
proved equal to A2's patched RTL (``make eco-b1-equivalence``), with
registers free, ``scan_en`` held low and the SRAMs compared at their pins,
as B's is to A1's. C1 and D1 are proved in C's two steps: the routed
netlist against A2's copy with the registers free, and the ECO stage's
netlist against the routed one register by register (``make
eco-c1-equivalence`` and ``eco-d1-equivalence``).

Each stepping's enable duty is read from sign-off's own activity file,
taken on its final netlist at the workload (``activity/activity.tcl``,
the fraction of the workload's time that each ``A_MEN`` is high). It
counts every cycle of the workload, running or not, where the bank enable
check's 31.1% and 81.5% for A2 count the running cycles of the bench runs.

Sign-off's mutant draw falls on A2's copy for every stepping. C1's
sign-off of run 56 ran every check: its draw over all modules caught 26 of
30 (86.7%), with survivors 3, 12, 14 and 31, mutants 8 and 17 proved
equivalent and 13 set aside, and the ``~next_pc[9]`` inversion (mutant 28)
caught by ``test=program,seed=8``. In control logic it caught 17 of 20,
with survivors 95, 109 and 111, and its coverage is 98.79% of lines and
97.41% of branches, as A2's. B1's and D1's draws in run 56 are C1's as
well: 26 of 30 over all modules with survivors 3, 12, 14 and 31, and 17 of
20 in control logic, at the same coverage (in D1's, four mutants that
the bench catches by a hang counted as caught). In run 56 each stepping's share of time with ``A_MEN`` high
at the workload is 30.3% and 78.0% for banks 0 and 1 (C1: 30.2% and
77.6%), against 96.3% each in A and A1.

Revision E
----------

Revision E's function is A2's with 11-bit bundle addresses
(specification, "Revision E"). Its RTL, model and bench changes are
patches in ``eco/e/`` that ``make e-source`` applies to a copy of A2's
patched sources: ``rtl.patch``, ``model.patch`` (the model at 2,048
bundles, with a test of the 11-bit rules) and ``bench.patch``, which only
changes the program run's case list. Every locked case but the crossing
case runs on E's copy unchanged. E's generator checks that none of the 23
streams that the bench loads sets a bit that E reads and A ignores, and
that E's model gives their committed outputs. The bench's own random runs
set none either: their busy loop lies at bundles 1,020 to 1,022 and their
hostile ``PROG`` and ``TASK`` words go to bundles 984 to 987.

E's program run ends with four cases of its own in place of
``tb_crossings``, written by ``tests/cases/tb_make_e.py`` with expected
outputs from E's model:

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - ``tb_e_crossings``
     - the three clean crossings: 1,023 into 1,024, a loop-back from
       1,606 to 600, and the wrap from 2,047 to 0
   * - ``tb_e_far``
     - a 2,048-bundle image started at 1,200, with routines in bank 1
       reached by ``task``, ``jal``, ``jr`` and a branch, and a ``PROG``
       across 1,023 to 1,024
   * - ``tb_e_loops``
     - loops from bank 0 into bank 1 and back, alone and nested, ``LOOP``
       entries with bit 10 set, a ``loop`` at 1,023
   * - ``tb_e_wrap``
     - ``jal`` and ``loop`` at 2,047, a zero-count ``loop`` ending at
       2,047, a ``PROG`` across 2,047 to 0, a loop over the wrap

Each case fails on A2's RTL and passes on E's. Fourteen trial copies of
E's RTL, each cutting one address path back to 10 bits, were all caught
by the program run once ``tb_e_far`` and ``tb_e_loops`` had been extended
for the two that first survived (the step after a redirect target and the
loop-end compare). Those copies are not a committed check. ``make
check-e-cases`` compares the committed cases with their generators'
output. On E's copy every bench run passes at 148.3 cycles per macroblock,
as on A2 (``make e-bench``).

``make e-check-crossings`` writes ``tb_e_crossings`` with each crossing
alone and runs the program run on E's copy and on the copy with the
matching term inverted. Each passes on E's copy and fails on its mutant at
the header port:

.. code-block:: text

   sequential, bank 1 next_pc[10] inverted: header word 471 is 00000048, expected 00001024
   loopback, bank 0 next_pc[10] inverted:   header word 469 is 00001040, expected 00001501
   wrap, bank 0 next_pc[10] inverted:       header word 470 is 00000001, expected 00001000

Its self-test runs the check on a copy that reads both banks in every
cycle and passes only if the check fails there. ``make e-check-enable``
runs A2's bank enable checker on E's copy, with the bank bit taken from
the width of ``next_pc``, over every bench run and the directed case
``tb_e_banks`` (``tests/cases/tb_make_e_banks.py``): holds with F2 at
1,023 and at 2,047, a loop-back from 1,030 to 1,000, taken branches and
jumps from bank 0 into bank 1 and back, and ``PROG`` writes at 0, at
1,024 and across 1,023 to 1,024 (the image's packet of bundles 1,016 to
1,142). At the workload bank 0 is enabled in every running cycle and bank 1
in 11.7% of them. ``make e-check-enable-selftest`` applies each of 13
patches (``tests/cases/tb_e_enable_mutants``: each term of each bank
removed, each bank's ``next_pc`` term inverted, each bank and both forced
on) and passes only if the check fails on every one and passes on the
unchanged copy.

E's whole sign-off of run 60 under the release bars, from a clean
checkout on the RTL of release 1.10, caught 27 of 30 over all modules
(90%, against the bar of 85%), with survivors 3, 12 and 14, mutants 8 and
17 (registers never reset) proved equivalent and 13 set aside by rule.
Sign-off's proofs of the two (ABC's ``pdr`` on the spread of an unknown
value from the register) ended after 14.4 s and 14.9 s of CPU, within the
21 s that sign-off gives a proof. On A2's RTL in the same run, mutant 8's
proof took 19.0 s in C1's draw and was stopped undecided at the limit in
D1's, which caught 26 of 30, the least that its bar admits. In control logic it caught 17 of 20 (85%), with
A2's survivors 95, 109 and 111. Mutant 95 holds bank 0's enable high,
which changes power alone, so no bench run can see it. The bank enable
check catches the same change (``bank0_always_on``), but it is not part of
sign-off's draw. In E's sign-off of run 56 coverage was 98.79% of lines and
97.41% of branches.

Own checks of the layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Seen to fail on
   * - floorplan and scan targets: utilization, keep-out, pin sides,
       macro places and orientation, the window, passages, routing layers,
       chains
     - ``check-floorplan``
     - a DEF with ``in_valid`` moved to the east edge
   * - scan shift through every chain
     - ``check-scan``, ``check-scan-routed``
     - two SCD pins swapped between chains; a flop's reset tied low;
       a ``scan_out`` gate tied high
   * - no unknown control output after reset, in three release orders
     - ``check-reset-x``
     - ``hdr_valid`` left without reset in a copy of the RTL
   * - hold buffers under 8% of cell area
     - ``checks``
     - a DEF with renamed cells (59%) and a cut-off DEF
   * - no TopMetal2 shape in the GDS
     - ``checks``
     - a GDS with one added box, and a missing file
   * - SRAM input hold at the fast corner with 60 ps of uncertainty
     - ``checks``
     - 300 ps of uncertainty
   * - clock-pin slew, where a mode constrains it
     - ``checks``
     - a 0.05 ns clock-path limit (no mode sets one, so it reports N/A)
   * - revision D's floorplan: macro places and orientations, the window
       between the nonzero-count memory and coefficient bank 0, pin edges,
       utilization, passages, chains
     - ``d-check-floorplan``, ``d-check-floorplan-selftest``
     - D's placement read with A's settings (utilization, macro places and
       orientations, pin edges), and D's with a window limit of 400 um
       (both in the self-test)
   * - ``clk_core`` register skew of revision C at most 0.15 ns
     - ``c-check-skew``
     - a report without its ``clk_core`` line (exit 2), and revision C's
       0.154 ns of release 1.3 with the ``c-register-skew`` row taken out
       of ``signoff/pending``
   * - revision B's power grid: the supply nets' special wiring (Metal1
       rails, Metal5 straps, TopMetal1 straps and their vias) equal to
       that of the start, A1's final layout (B1: A2's routed layout)
     - ``check-grid-b``, ``check-grid-b1``
     - a copy of B's DEF with one Metal5 strap moved by 0.42 um
       (2 differences), one with a TopMetal1 strap and a TopVia1 via moved
       (4 differences), a cut-off DEF and a missing file

Revision B is compared with revision A1's routed layout, and B1 with A2's,
by sign-off's ``frozen`` check, which holds the ports, pins and their
order, the outline, the clock tree, the logic, the placement (every cell
of the start in its place, the SRAMs among them) and the shapes on
TopMetal1 and TopVia1, which carry only the grid. It cannot hold Metal1
and Metal5 as layers, because signals share them, so ``check-grid-b``
compares the supply nets' special wiring of the two DEFs piece by piece
and fails on any difference. ``eco-b-report`` holds the share of changed
instances to 4%.

Known weaknesses
----------------

Release 1.0's sign-offs (runs 23 and 25) caught 27 of 30 mutants over all
modules and 20 of 20 in control logic. They caught the bypass select bit
stuck at 0 (32, in ``test=program``), the FIFO full look-ahead stuck at 0
(107, in ``test=stall``) and the copy register of the coefficient
assembler reloaded in every cycle (112, in ``test=program``). The extra
hold after every load is no longer drawn, because the hold fix rewrote its
expression; the cycle check caught it before the fix.

The clock gates of release 1.1 changed the draw in the modules that they
touch. Revision A's sign-off in run 31 caught 27 of 30 over all modules
and 17 of 20 in control logic, against bars of 26 and 14, and revision
B's 26 of 30 and 17 of 20, because the proof of mutant 8 did not finish
there. The survivors over both were:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Status
   * - 3 (all)
     - ``d_bs_op`` bit 3 stuck at 0 in the D-stage hold
     - equivalent, argued below
   * - 8 (all)
     - ``m_select1`` without reset
     - proved equivalent in runs 23, 31 (A) and 35 and in A2's sign-off of
       run 56; a survivor where that proof does not finish, as in runs 29
       and 31 (B), in the mutation run of 2026-12-26 (A) and in A's
       sign-off of run 56. The proof needs 18 to 26 s of CPU time, and
       sign-off gives it 21 s, a limit that ``patience`` does not change
       (run 33), so its verdict varies between runs with nothing for the
       project to set
   * - 12 (all)
     - inverted clock at the gate of register-file entry 21 (9 in 1.0)
     - equivalent in the simulation model, argued below
   * - 14 (all)
     - the write-pointer synchronizer's first stage without reset
     - equivalent in func mode, argued below
   * - 91 (control)
     - bit 35 of the committed loop stack inverted
     - caught by ``tb_loop_nest`` in ``test=program`` since the mutation
       run of 2026-12-26
   * - 109, 111 (control)
     - a block-tag gate enable's ``bput`` term stuck at 1
     - not caught: the entry is written with the zero that the tag input
       holds outside a ``bput``, which changes ``coef_block`` only while
       ``coef_valid`` is low, where the documents give no value

Mutant 91 is caught by the program case ``tb_loop_nest``. In the mutation
run ``signoff run signoff/jambolan_vld.toml --only mutants`` of
2026-12-26, on the RTL of release 1.1 with that case added, the run
``test=program,seed=8`` failed on it. The committed copy of the level-2
count read 3 where 2 was written, so the taken branch inside the first
nest's innermost loop gave that count back at every iteration and the
loop never ended::

   no progress: 5 source items, 38 header, 0 coefficient and 1 status words outstanding

That mutation run caught 26 of 30 over all modules (1 proved equivalent,
1 set aside) and 18 of 20 in control logic (3 set aside), which is 86.7%
and 90% against bars of 85% and 70%. Its survivors were 3, 8, 12 and 14
over all modules and 109 and 111 in control logic. With mutant 8 undecided
the draw over all modules meets its bar with no margin.

Revision A's whole sign-off in run 58, on the RTL of release 1.10, caught
27 of 30 over all modules (90% against the bar of 85%) and 18 of 20 in
control logic (90% against 70%), with 8, 13 and 17 set aside by rule over
all modules and 95, 106 and 107 in control logic. The survivors were 3, 12
and 14 over all modules and 109 and 111 in control logic. Coverage was
98.78% of lines and 97.18% of branches. The parser mend of release 1.9 had
``in_slice`` as a term of ``status_allowed``; since ``in_slice`` is 1 only
while ``window_clean`` is 1, and ``pk_start`` and ``pk_release`` cannot
meet a ``STATUS`` header with ``in_slice`` high, no input could show it,
and its mutant survived every draw of run 56. Release 1.10 removes the
term. The bench has no case that fails on either form, so the mutant
draws are its check.

Mutants 109 and 111 stay open. The specification gives ``coef_block``
only on the words that ``coef_valid`` marks, and neither it nor the
interface document gives ``coef_block``, ``coef_data`` or ``coef_last``
while ``coef_valid`` is low, so no check of the idle value can be taken
from them. In the RTL the idle ``coef_block`` follows the tag entry at the
drain pointer of the closed bank, which after a bank of N blocks is entry
N, a tag left from an earlier bank. A probe of the ports, not kept in the
bench, found it different from the tag of the last word taken in 47,486
of 54,158 idle cycles of ``test=workload``, so a check that the value
holds would fail on the design as well. Closing the two mutants needs the
specification to define the coefficient port's outputs while
``coef_valid`` is low, and the RTL to meet that definition.

Mutants 3, 12 and 14 survive and are equivalent at the ports, as argued
below from the RTL. No tool proved this, and the sign-off's proof left
them undecided.

The redundant compare in the D-stage hold (``d_bs_op != BS_NONE`` with bit
3 stuck at 0) is true for every value that ``d_bs_op`` takes (0 to 9 and
0xF). The term that it gates is ``~bs_d_ok``, and the bitstream unit
raises ``bs_d_ok`` whenever ``d_bs_op`` is 0xF, because that is no
bitstream operation. ``d_hold`` is therefore the same function of the two
units' inputs in every cycle.

The inverted clock at the clock gate of register-file entry 21 writes the
entry at the falling edge in the middle of W, half a cycle early. The only
reader that samples the register file is the D/E register, at the rising
edge that closes the same cycle, and there the W write is a bypass source
with the same register number. The bypass select of any operand that
names the entry then picks the retire register or a nearer source, never
the register-file value, so no bench case can see the early write. This
holds in the simulation model, which has no delays. The half cycle that the
entry loses from its setup time in silicon is a timing matter that the
mutants do not cover.

The first stage of the core's write-pointer synchronizer without reset
samples the write pointer in every cycle, in reset too. In func mode the
core domain sees at least two ``clk_core`` edges with its reset still
asserted after any reset, from its reset synchronizer, and with both clocks
running it leaves reset before the stream domain writes its first word
(``in_ready`` rises on the third ``clk_stream`` edge). The first stage
therefore holds zero, the pointer's reset value, when the core domain leaves
reset, as in the design. It can differ only where the stream domain writes
while the core domain is still in reset, which needs test mode with the
stream reset released first or ``clk_core`` stopped past the release. The
parser then sees those words one cycle earlier, which changes no output
word or order. No bench run applies either case.

Revision A sets no flag when a configuration packet cuts a slice that
the program has already left with ``sync``; A1 and B set both. Revision
A1's bench cannot make a flag's event meet a reply in one cycle.
"Truncation flag of revision A1" gives both.

The order cases have three gaps. The two cases of a configuration packet
while the core waits for bits send their ``TASK`` right behind ``START``
(``tb_order_config_empty`` with an empty ``BITS`` packet between), so the
bench cannot tell whether the slice not begun was ended early or late. No
case sends a configuration packet while the core runs without waiting for
bits. The watchdog's 200 cycles are a chosen margin, about 15 times the
longest stretch without a word in or out seen in these cases (13 cycles),
not a bound derived from the design.

A status reply inside a slice is checked to lie within a range of words,
not in an exact place. The eight-entry header queue and the rule that a
reply goes first when both enter in one cycle are not visible at the ports.
The reset check sees unknown values only where they reach an output with
idle inputs.
