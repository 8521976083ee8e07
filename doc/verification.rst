Varkaus-DCMP verification plan
==============================

We check the design at its top ports against a reference model. The
encoder and the model in ``model/`` are written from the specification
(Varkaus-DCMP specification, Stream format) and share no code with the
RTL. The encoder turns generated data into our swizzled stream, and the
model decodes that stream the way the specification says, including the
deal order and every error, and writes what the ports must show.

Standard workload
-----------------

The standard workload is fixed here, and it is never changed to meet a
target. It is generated with seed 1 and holds eight whole tiles:

.. list-table::
   :header-rows: 1

   * - tiles
     - content
     - blocks
   * - 3
     - texture: 4-byte texels with flat regions, short-period runs
       (periods 1 to 16 bytes) and noisy gradients
     - dynamic
   * - 2
     - mesh: little-endian float vertex arrays with repeated index
       patterns
     - dynamic, one fixed
   * - 3
     - text: English-like words from a small vocabulary with
       punctuation
     - dynamic and fixed

Tile sizes are 32768 bytes except two (29,999 and 1,697 bytes), so the
tile ends land off the 8-byte and 32-byte grid. The encoder's own LZ77
(hash chains, lengths up to 258, distances up to the tile start) and
Huffman coding bring the whole workload to between 2:1 and 3:1. Each
tile has one to four blocks.

During the workload ``l2_ready`` is low in 2 cycles of every 16 (cycles
3 and 11 of each group of 16 after reset), ``st_ready`` is always high,
and ``in_valid`` is high whenever the bench has a beat. The bench
prints ``FIGURE out_bytes_per_cycle N``: the tile bytes written divided
by the cycles from the first beat offered to the last status. The
specification asks for at least 12.

Test case files
---------------

Each case is a folder ``tests/cases/NAME/`` made by the generator in
``model/`` and committed with it. Lines beginning with ``#`` are
comments.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``stream.hex``
     - one input beat a line, 64 hex digits, most significant first
   * - ``l2.hex``
     - one expected output beat a line: tile number (decimal, from 0 in
       stream order), then ``l2_addr`` (11 hex digits), ``l2_strb`` (8),
       ``l2_data`` (64), and 1 if the beat is required or 0 if it may be
       missing (beats of a tile that stops with an error)
   * - ``status.hex``
     - one expected status a line: tile number, tile id (4 hex digits),
       error code (1 hex digit), bytes written (4 hex digits), or ``x``
       in place of the bytes where they follow from the beats written
   * - ``case.txt``
     - what the case covers and which bench runs use it

A case may hold several independent streams, separated in
``stream.hex`` by a line ``R`` at which the bench applies a reset; the
expected files are then split the same way. Tile numbers start again from 0
in each stream. For a tile that stops with an error, ``l2.hex`` lists
every complete beat of the output made before the error, each marked 0,
and the bench takes any prefix of them.

CRC revision
------------

In the CRC revision, word 0 of every lane's stream in a tile is the
CRC-32C (Castagnoli, reflected, initial value and final XOR all ones)
of that lane's words from word 1 up to the word that holds the last bit
of its final end-of-block code. The lane's bit stream starts at word 1.
Its bit pointer and its count of consumed bits start at 32, so word 0
makes no request of its own and the first request comes when the count
crosses 64. Words dealt after that word are not covered. A mismatch
stops the tile with error 11 after its last round. The encoder writes both containers.

Top-level testbench
-------------------

``tb/dcmp_tb.sv`` drives ``dcmp`` and judges it at its ports only, so the
same bench runs on the RTL and on every netlist. It reads a case folder
from the repository root, resets the design for three cycles before each
stream, and offers the stream's beats with ``in_valid`` high from the
first cycle of reset on. Inputs change on the falling edge and outputs are
sampled a quarter period later. A run is chosen with ``+test=NAME``,
``+case=NAME`` reads another case folder (for example ``crc_workload``),
and ``+seed=N`` seeds the random patterns.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - stimulus
   * - ``workload``
     - ``workload``
     - the ``l2_ready`` pattern of the standard workload. The run prints
       the output rate and fails below 12.
   * - ``history``
     - ``history``
     - the same pattern
   * - ``tiles``
     - ``tiles``
     - the same pattern, and ``l2_ready`` held low for 500 cycles from
       four beats before the end of every tile but the last
   * - ``errors_drop``
     - ``errors_drop``
     - the same pattern
   * - ``errors_halt``
     - ``errors_halt``
     - the same pattern, and 200 cycles of silence checked after each
       halt before the reset at ``R``
   * - ``neighbours``
     - ``error_neighbours``
     - the same pattern, and ``l2_ready`` held low for 300 cycles from 24
       beats before the end of every good tile and from the second beat
       of every failing one, the last tile excepted
   * - ``reset``
     - ``reset``
     - five resets in mid-traffic (below), then the whole stream
   * - ``backpressure``
     - ``mixed``
     - random ``l2_ready`` and ``st_ready``, in phases of 1 to 300 cycles
       that are high, low, or high with a chance of 25, 50 or 85%. With
       ``+gaps`` ``in_valid`` is random too, and ``in_data`` carries other
       data while it is low.
   * - ``status_hold``
     - ``short_tiles``
     - the ``l2_ready`` pattern, and ``st_ready`` held low from the offer
       of statuses 0, 6 and 12 until no beat has transferred on ``in_`` or
       ``l2_`` for 1,000 cycles
   * - ``long_codes``
     - ``long_codes``
     - the ``l2_ready`` pattern
   * - ``repairs``
     - ``final_words``, ``truncated_headers``, ``adjacent_errors``,
       ``literals`` and ``random_literals``, in that order, each from its
       own reset
     - per case, below. Each case can also be run alone with
       ``+test=CASE``. A case that fails ends the run.

The five cases of the ``repairs`` run:

- ``final_words``: ``l2_ready`` high and a beat offered in one cycle of
  ten. Lanes ask for words in a tile's final round, answered with zero
  words, with no-word at the count, and with no-word once the next
  tile's run arrives. The case fails after 8,000 cycles.
- ``truncated_headers``: ``l2_ready`` high. A truncated tile is followed
  by three block headers before the next word run, and must end with
  error 2. The case fails after 4,000 cycles.
- ``adjacent_errors``: ``l2_ready`` high for 1 to 20 cycles and low for 1
  to 300 in turns, from the seed 2. A failed tile that writes no beat
  follows one that fails with beats, and its status must come before the
  next tile's first beat.
- ``literals``: ``l2_ready`` high. Three literal-only tiles of 32 KB. The
  run prints the output rate from the first beat of the second tile to
  the last beat of the third, and fails below 14 bytes a cycle.
- ``random_literals``: ``l2_ready`` high. Three literal-only tiles of
  32,768 random bytes, the first with the fixed codes and the others
  with codes from their own literal counts, in which all literal codes
  but one have 8 bits. Every lane then asks for a word in every fourth
  round, so those rounds hold 32 requests each. The run prints the
  output rate over the second and third tiles, as ``literals`` does,
  and fails below 14.4 bytes a cycle (90% of 16).

Every run checks the following at the ports:

- Every L2 beat matches the next beat of ``l2.hex`` in address, strobes
  and data. A failing tile may stop after any prefix of its listed beats,
  and each beat it writes must have all strobes high, except its last
  listed beat where the tile is written whole.
- Every status matches the next line of ``status.hex``. Where the bytes
  are ``x``, and for every failing tile, they must equal the bytes
  written (strobes high). A status may only be offered once every required beat of
  its tile has been accepted, and no beat of a tile may be accepted after
  its status has been offered.
- ``l2_`` and ``st_`` hold their valid and fields until accepted.
- Under the halt policy, nothing is offered on ``l2_`` or ``st_`` and
  ``in_ready`` stays low after the failing tile's status, until the reset.
  After the last status of a stream, nothing is offered for 64 cycles.
- ``in_ready``, ``st_valid`` and ``l2_valid`` are low from R0 until R1 and
  in the first cycle after R1, ``in_ready`` is high by the ninth cycle
  after R1, and none of the three is unknown outside reset.
- With ``+gaps``, ``in_valid`` is flipped for an eighth of a period in
  every cycle, and ``in_ready`` must not follow it.
- A run fails if no beat or status transfers for 10,000 cycles.

The workload pattern counts cycles from 0 in the first cycle after R1,
and holds ``l2_ready`` low where that count modulo 16 is 3 or 11. The
output rate is the sum of the strobes of all L2 beats divided by the
cycles from R1 to the edge at which the last status transfers. The first
beat is offered during reset already, so we count from R1, the first edge
after which it can be taken.

The reset run resets at these points of the ``reset`` stream. In the
cycle that ends at R0 a beat is always offered, and beat 0 of the stream
is offered from the first cycle after R1.

.. list-table::
   :header-rows: 1

   * - reset
     - point
     - cycles low
   * - 1
     - two input beats accepted
     - 1
   * - 2
     - ten cycles after the first L2 beat
     - 3
   * - 3
     - the first status offered for 20 cycles with ``st_ready`` low
     - 2
   * - 4
     - half the tile beats written, then 30 cycles into a 40-cycle hold
       of ``l2_ready``
     - 5
   * - 5
     - the whole stream accepted
     - 1

Each reset must abandon the old stream, so the beats and statuses after
it are checked against the stream from its start.

Long codes
----------

Every lane must decode codes of every length from every part of the code
space. The workload's Huffman codes reach 13 bits at most, and a lane meets
only a few of its 10-bit codes. The ``long_codes`` case therefore gives its
blocks chosen code lengths. In two blocks the literal/length codes are 3 to
15 bits long with 160 of 10 bits, and each lane decodes every literal once.
Their long codes lie at the top of the code space, so a third block uses a
sparse set (one 2-bit code and 256 of 10 to 15 bits) whose long codes start
low, and has no distance codes at all. A block of pairs between them uses
every length symbol and distance symbols 0 to 25, with distance codes of 2
to 15 bits. A wrong bit in the table address of one length, in one lane,
then changes bytes of the output.

Abort and ordering cases
------------------------

These tests cover aborts next to tiles that are still being written, and
the order of a tile's status and its data.

An error must drop only its own tile. The ``error_neighbours`` case
alternates good tiles with failing ones under the drop policy: an unused
code in the second round of a tile, a copy from before the tile start in
its final round, a bad block type in its first header, and an output
that ends 40 bytes short. Because the neighbours run holds ``l2_ready``
low near the end of each good tile, the lanes find the next tile's error
while that good tile still has words in the windows and beats in the L2
stage. Every good tile must come out exactly, and each failing tile must
report its own error. The bad copy and the short output are found in the
final round of their tiles, so a verdict that came after the lanes had
started the next tile would drop that good tile or give it the error.

Messages that reach an owner after an abort must leave nothing for the
next tile. The unit testbench ``tb/unit/history_owner_tb.sv`` drives one
history unit at its crossbar ports. Its ``abort`` scene parks a read,
aborts with a write and a read arriving in the same cycle, and then
delivers a write, a read and a second write of the old tile after the
clear and before the next history tile start. The parked read must be
answered void and the late read must get no reply. In the next tile, half
words must not retire with bytes from the old tile, and the queues of the
late read and the voided one must answer again. Messages of the old
parity that arrive after the tile start must be dropped (writes) or
answered void (reads).

A read must never be answered with the bytes of another word in its
slot. The ``far_read`` scene of the same testbench leaves the owner's
first word one byte short, so that its second word is complete but
cannot retire, and then reads the two words that lie 256 tile words
further on and share their slots. Both reads must wait until their own
words are written, and then return those bytes.

A piece at the head of its queue must be answered before the owner has
served each other queue head once. The ``piece_turns`` scene of the same
testbench runs two tiles (12,000 and 8,992 bytes) at one owner, with the
retire pointer kept 24 words behind the writes, so that complete words
wait in the window. Seven groups each keep four first reads and one
piece at the owner, for words that are complete, most of them retired.
Reply credits return one to three cycles after each reply. Every piece,
answered from the window or from a bank, must see at most 15 other
replies leave the owner after it arrives. The ``bank_turns`` scene runs
two more tiles with a word written and retired every cycle, so that each
bank takes a retire write every other cycle, and with every piece naming
a retired word, under the same bound.

A status must follow its tile's last beat. The port check above is made
in every run, and the neighbours run exercises it with ``l2_ready`` held
low while a good tile's last words retire, and while a failing tile's
formed beats are still in the L2 stage at its abort. The rule that the
status also waits for every group's tile-done report cannot be seen at
the ports.

A held status must not let the lanes run past the four tiles that tile
control keeps (Varkaus-DCMP specification, Tile sequence). The
``status_hold`` run holds the statuses of tiles 0, 6 and 12 of the
``short_tiles`` case until 1,000 cycles have passed in which no beat has
moved, and then lets them go. Tiles 4, 10 and 16 each end in a block of 40
literals, which needs no word dealt after the block before it ends, so all
of their words come ahead of the next tile's configuration and the lanes
can finish them while the status waits. The configuration after them can
only be taken once a status has left, so the lanes must then stop until
the hold ends. A wait of 200 idle cycles ended one hold while the table
builder was still building a header, before the lanes had reached the
limit.

The unit testbench is run in the simulator from the repository root with
the file list ``tb/unit/history_owner_tb.f`` and top ``history_owner_tb``.
It runs all five of its scenes (``records`` is described under Source
forwarding cases), or one of them with ``+test=far_read``,
``+test=abort``, ``+test=records``, ``+test=piece_turns`` or
``+test=bank_turns``, and ends with a PASS or FAIL line.

The same owner is also driven at the lane group's own ports, in
``tb/unit/group_history_tb.sv``, with the lanes and the copy engine idle.
It runs in the unit benches and as an extra bench of the lane group's
sign-off, whose top bench sees only bytes at the chip's ports and cannot
see the owner's reply kinds, order or timing. Its three scenes, chosen
with ``+test=records``, ``+test=bank_turns`` or ``+test=void_timing``
(all three with no plusarg), check the following:

.. list-table::
   :header-rows: 1

   * - scene
     - what must hold
   * - ``records``
     - in all 32 window slots, with one to four records of a word, a
       read or piece whose missing bytes one record covers gets a
       redirect with that record's distance and moved bytes, the newer
       first, three cycles from pin to pin as a window reply, also once
       records of all the other slots have arrived; a record
       arriving with the read is seen by it, a replaced record gives a
       miss, and records of the other parity, outside the window or of
       1024 or more are dropped
   * - ``bank_turns``
     - two tiles with a word written and retired every cycle and every
       group asking at the owner, credits back one to three cycles late:
       every piece sees at most 15 other replies leave from the edge at
       which it enters its piece queue (14 at most on the RTL)
   * - ``void_timing``
     - a void reply leaves three cycles after its request, as a window
       reply does, also when its word's bank takes a retire write; a
       bank read takes four cycles, five in a write cycle; 32 reads
       parked at an abort come back void one a cycle, and reads after
       the abort get no reply

No scene tests a write and a read of one slot arriving in the same
cycle. The interface (Collisions and ordering) says that such a read
sees the bytes as they were before the write, while the specification
(History, copies and retire) has the owner count the arriving write for
the reads that it answers next cycle, as the RTL does. The two can be
read together only if the interface's row means a read that is chosen in
the write's cycle, and the wording is open.

Source forwarding cases
-----------------------

Redirects, pieces, misses and refused redirects must leave every byte
exact. The top bench has no case of its own for them, but the standard
workload meets every kind of reply: in its run 5,066 first reads were
redirected, 3,810 pieces were redirected again, 1,069 pieces missed and
23 redirects were refused for want of a second entry. The unit
testbench ``tb/unit/history_tb.sv`` runs eight copy engines and owners
around a behavioural crossbar that carries the records too. It checks
every byte written and every replied byte outside ``moved``, and that
pieces never overflow an owner's piece queue. Its random tiles, with
many short distances, give about 1,900 misses and 900 refused
redirects, and its abort falls while pieces are on their way.

The random tiles check bytes, not the owner's and the engine's own rules
for records, retries and write combining, which a wrong design can break
and still write every byte right. Two directed scenes check them at the
ports of one unit:

- The ``records`` scene of ``tb/unit/history_owner_tb.sv`` writes byte 0
  of each of the owner's first 32 words, one in each window slot, and
  sends two records a word, for bytes 0 to 3 and 4 to 7. A read of
  bytes 0 to 3 must be redirected at once with the older record's
  distance and bytes 1 to 3 as ``moved``, and a read of bytes 0 and 4 to
  7 with the newer record's. A third record a word, for bytes 1 to 3,
  then replaces the older one, so a read of bytes 0 to 2 takes the third
  record and a read of bytes 4 to 7 still the second. Every slot thus
  keeps a record in each of its two entries.
- ``tb/unit/copy_engine_tb.sv`` (file list ``tb/unit/copy_engine_tb.f``,
  top ``copy_engine_tb``) drives one copy engine as its symbol queues,
  round offsets, crossbar and owners. Its tile is 16 rounds of four
  literals, taken one round a cycle, and then 16 copies of length 8 and
  distance 40, one a round and each reading one source word. The tile's
  bytes repeat every 20, and the bench redirects every first read by 20
  with lanes 2 and 3 present, so each read's moved lanes split into two
  pieces, one for each reissue entry of its slot: the 16 copies use all
  32 entries. Each piece is missed the first time and answered with data
  the second. A copy's redirect is held until the previous copy's pieces
  are answered, so nothing but the retry wait holds a missed piece back.
  The bench checks every byte written, that each word of the literal
  rounds, whose two halves leave the word stage in consecutive cycles,
  comes in one write (combining), and that each missed piece goes out
  again exactly 8 cycles after the cycle in which its miss arrived
  (retry). Two more scenes redirect first reads at distances 9 to 61,
  each piece checked for its word and lanes, and place a repeat copy at
  each of the 32 ring entries while an owner holds back a read that the
  copy ahead of it needs. An unknown byte counts as wrong.
- ``tb/unit/table_copy_tb.sv`` writes code sets into one table copy and
  swaps them out and back in, checking all 30 registers and the table
  words that both lanes read. ``tb/unit/crossbar_tb.sv`` checks, besides
  its random traffic, that each destination of the four networks serves
  eight waiting sources in round-robin turns.

Surviving mutants of the lane group
-----------------------------------

The mutant check of the lane group's sign-off run S3
(``runs/first_signoff.rst``) passed, but left five mutants alive. Its
mutants run against the top bench, which judges bytes at the chip's
ports, so a mutant that only costs cycles or crossbar messages passes it. We give such a mutant a
check in a unit testbench and leave the RTL as it is. Each new check was
seen to fail on a copy of the RTL file with the mutation applied (in
``build/``, not committed) and to pass on the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it breaks
     - result
   * - ``u_history_unit.record_valid[33]`` stuck at 0 in the OR that sets
       it
     - bit 33 is entry 1 of window slot 16, which takes the first record
       of each word in that slot (words 16 + 32n of the owner), so that
       record is lost. Bytes stay right, since the read then waits for
       the write or the piece misses, but the redirect is lost.
     - caught by the ``records`` scene of ``history_owner_tb``: the read
       of word 16 gets no redirect. All 64 bits of ``record_valid``,
       each stuck at 0 in turn, fail the scene.
   * - ``history_unit.v:443``: ``(mask & ~by_older) == 8'd0`` stuck at 0
       in the logic of ``second_answer``
     - nothing. ``second_answer`` passes ``next_written`` as ``written``,
       ``by_newer`` and ``by_older`` alike, so the term equals
       ``newer_covers``, which the same OR already holds, and
       ``forward = windowed & ~complete & newer_covers`` is 0 with or
       without it, because ``complete = windowed & newer_covers``. The
       entry behind a head is answered only from the window or the bank,
       as the plan says (Source forwarding); it takes its redirect once
       it heads its queue.
     - equivalent, not caught. Yosys (``equiv_make``, ``equiv_simple``)
       proves the mutated copy of ``history_unit`` equal to the RTL at all
       9,516 points, register by register, while the same script leaves
       ``record_valid[33]`` unproven on the copy of the first mutant.
   * - bit 4 of the address of one of the 32 write ports of
       ``u_copy_engine.entry_retry`` inverted
     - the port of entry i (2 x slot + entry) writes entry i XOR 16, of
       slot XOR 8, instead, so entry i's retry count is never written,
       not even by reset, and entry i XOR 16 takes a second writer.
       Started at 0, entry i's missed piece goes out again 1 cycle after
       its miss instead of 8; unknown, as in a four-state run, its pieces
       never go out at all. Bytes stay right with the count at 0, so the
       top bench passes.
     - caught by the retry check of ``copy_engine_tb``, for each of the
       32 ports, with the count started at 0 (sent again after 1 cycle)
       and unknown (the slot's pieces never sent, the tile not written
       within 2,000 cycles).
   * - ``copy_engine.v:1213``: ``merge`` stuck at 0
     - write combining: a held word is sent alone although the next
       word from the word stage lands in it, so the engine sends two
       writes where one would do. Bytes stay right, the crossbar carries
       more writes.
     - caught by the combining check of ``copy_engine_tb``: each of the
       eight words of the literal rounds comes in two writes.
   * - ``history_unit.v:176``: ``!rst_n`` stuck at 0 in the logic of
       ``retire_index``
     - nothing that leaves the unit. ``retire_index`` is cleared by the
       history tile start as well, and the unit does nothing between a
       reset and the next tile start that reads it: ``tile_active`` is
       low from reset until that start, so ``retire`` and ``record_hit``
       are 0, and nothing is pushed into the read and piece queues, which
       reset empties, so no answer is formed. The start that sets
       ``tile_active`` clears ``retire_index`` in the same cycle.
     - not caught, and equivalent by this reading of the RTL only: no
       proof was run. The unit benches pass on the mutated copy.

The lane group's run S7, on the bench with the error cases' code-16
overrun and the runs status_hold and long_codes, drew the same mutants
and passed at 26 of 30 and 18 of 20. One more survives there:
``u_history_unit.record_valid[62]`` held at 0 as the condition that
passes entry 0 of window slot 31 into the older-entry mask. S3 caught it
on the earlier bench. Which bench change lost that catch has not been
looked into, and no unit scene covers it yet.

Before the new checks, ``history_tb`` passed on the copies of
``record_valid[33]`` and ``merge``, and on the ``entry_retry`` copy
(port 5) with the count started at 0, as the sign-off run must have
started it. With the count unknown it stops making progress, since a
slot's pieces never go out.

The top's mutant check could not start in runs S4, M1 and S5. With no
mutant switched on, the bench already failed on the design as the check
writes it out after reading it with Yosys: the first L2 beat of the
workload carried ``e6000000`` for ``e6fd3c82``. The table builder filled
its four stage-2 entries by a write to a 16-bit part-select whose
position is the count of earlier symbols. Yosys writes that out as a
64-bit select with a negative base from a 16-bit wire, and Verilator
reads such a partly out-of-range select wrong, so every entry landed in
slot 0. The fill now writes the four positions at fixed places, each
chosen by comparing the count with its index (09b62d8), and the check
runs: the bench catches 25 of 30 and 15 of 20 on that RTL (run M2), and
26 of 30 and 15 of 20 with the ``long_codes`` run (M3), so both bars
pass (below, Surviving mutants of the top).

Our own mutant run of the spine stood in for the top's check while that could not run (``make spine-mutants``,
``checks/spine_mutants.py``, run record "Own mutant run of the spine"). It
draws mutants from the source of the ten top-only RTL files with seed 1,
applies each as one edit to a copy of that source, and runs the top bench
on the copy in our simulator, with the same bars: 30 mutants over all
sites must be caught at 85% and 20 more over control sites at 70%. No
Yosys is in its path. As in the sign-off check, a mutant that survives the
bench then goes to an equivalence proof, and one proven equal is no mutant
and leaves the count. The proof takes only the module that the edit
touches and compares it with the module as written. Both start from the
same arbitrary state, every reset input is held low for three cycles, and
every output must then agree in every cycle. The module's other inputs
are free, so a survivor that only its neighbours hide is refuted there,
and a proof that reaches its bound or time-out leaves the mutant a
survivor.

On the frozen RTL (34cc93a) the bench catches 23 of the 30 and 17 of the
20, the same as before the proofs. Of the ten survivors, one is proven
equal, the reset value of ``abort_history`` in tile control, which is
never read. That leaves 23 of 29 (79.3%) and 17 of 20 (85.0%), so the run
still fails on the first bar. Six survivors are refuted at their module's
ports, and unit scenes now catch each of them, as they catch a seventh
whose proof reached its time-out. ``parser_builder_tb`` catches two
(``buffer_drop`` taken from ``hb_dropped``, and three address bits of the
builder's register command, which the table copies do not decode) and,
since the proofs, checks the set fields after reset, where the mutant of
``set_error_q``'s reset value shows error 1. The new ``router_drop_tb``
drives the refill router alone with words at the head after a drop. It
catches the early release of ``drop_hold`` and ``tile_seq`` left at the
dropped seq after a flush. The top cannot show these two, since the
parser never sends such words, but the router's ports can. In the parser
and builder unit case a code-16 repeat that runs two lengths past the
last must give error 10 (the mutant of ``cl_hit >= 16`` gives 7, and its
proof reached the time-out), and ``router_tb`` holds the statuses at the
port over six tiles, when tile control must start tiles 0 to 4 and not
tile 5 (the mutant of ``lane_backlog < 4`` starts it and sends a wrong
status). Two survivors that no bench catches stay undecided, the reset
value of ``start_words`` in the refill router, whose proof ran out of
memory, and that of ``run_left`` in the stream parser, whose own netlist
could not be proven equal to its RTL. With the unit benches the counts
are 28 of 29 and 19 of 20.

Two of those survivors change an outcome at the top's ports, and the top
bench catches them since run R5. ``errors_drop`` and ``errors_halt``
each end with a header whose last code-length symbol is a code 16 that
repeats the length before it two lengths past the end, which must give
error 10 (the mutant of ``cl_hit >= 16`` gives error 8 there), and the
``status_hold`` run fails on the mutant of ``lane_backlog < 4``. Both were
in the control draw, which the top bench now catches at 19 of 20 (95.0%).
The first draw stays at 23 of 29 (79.3%), since its six survivors are
the ones that the top's ports do not show by our reading, so the run
still fails on its first bar. ``errors_drop`` also ends with two failing tiles whose third
and fourth headers reach the table builder after the drop, which no top
run did before. The mutant that builds such a header instead of skipping
it (``buffer_drop`` held at 0) still passes, because the specification
gives the same beats and statuses either way. It only takes longer.

While reading the history unit for these mutants, one more weakness
came up. Its ``answer`` function reads ``retire`` and ``retire_index``
from the module rather than as arguments, and it is called in
continuous assignments. Synthesis follows those signals, and so does a
simulator that evaluates the whole expression each cycle, as ours and
sign-off's do. An event-driven simulator need not evaluate the call
again when only they change, so its results could then differ from the
netlist's. The RTL is left as it stands for this pass, and the point is
open.

The lane group's whole run S27, on the RTL with six report credits,
SYMQ_DEPTH 8 and the history owner's held heads, drew a new set and
fails the first bar at 25 of 30 (83.3%, against 85%); the control draw
passes at 17 of 20. Six of its eight survivors are the mutants above, or
their neighbours in the same logic (``record_valid[33]`` and
``record_valid[62]``, ``(mask & ~by_older) == 8'd0`` in
``second_answer``, the ``entry_retry`` address bit, ``merge`` and
``!rst_n`` of ``retire_index``). Two are new, both in the held heads:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it breaks
     - result
   * - ``history_unit.v:586``: ``answer_held[rr_next]`` stuck at 0 in
       ``chosen``
     - the choice no longer waits while the pointer sits on a held head,
       so a piece of a retired word can see more than 15 other replies
     - caught by the ``bank_turns`` scenes of ``history_owner_tb`` (23
       other replies) and ``group_history_tb`` (27); the top bench does
       not see reply order
   * - ``history_unit.v:453``: ``~is_void`` stuck at 0 in the held flag
       ``~is_void & retired & bank_written``
     - the held flag is never set, so a head whose bank takes a retire
       write loses its turn, as before the mend of the held heads
     - caught by the ``bank_turns`` scene of ``group_history_tb`` (81
       other replies). A neighbour that takes the flag without
       ``~is_void``, so that void heads are held too, is caught by its
       ``void_timing`` scene (void replies a cycle late)

With ``group_history_tb`` as an extra bench, the lane group's whole run
S37 on the same RTL and draw passes its mutant check at 27 of 30 (90%)
and 18 of 20 (90%). The bench catches both held-head mutants and
``record_valid[62]``; the top bench alone still catches 25 of 30 and
17 of 20, and only the top bench counts in a release run. Five survive:
``record_valid[33]``, ``(mask & ~by_older) == 8'd0`` in
``second_answer``, the ``entry_retry`` address bit, ``merge`` and
``!rst_n`` of ``retire_index``. The last four are the ones described
above. S37's records scene did not catch
``record_valid[33]`` in the form that the check draws, where the bit is
not kept when a record for any other slot arrives, because the scene
wrote and read one slot at a time. The scene now also fills all 32 slots
before it reads them, and copies of the history unit with any one of
the 64 bits lost that way fail it.

Surviving mutants of the top
----------------------------

Since the table builder fills its entries at fixed positions, the top's
sign-off mutant check runs. In its run M3 the top bench catches 26 of the
30 mutants over all modules (86.7%) and 15 of the 20 in control logic
(75.0%), so both bars pass (run record "Sign-off mutant check of the
top"). The ``long_codes`` run made the one catch that was missing, a table
address bit of 14-bit codes in one lane, which no other case decodes.

Four survivors of the first draw stay, because by our reading the ports
do not show them. Two change the round-robin order of one crossbar
arbiter, the request network at owner 4 and the reply network to group 7.
Both arbiters still grant one message a cycle whenever a source asks, and
keep each source's messages in order. At the top only the cycle at which a
beat appears changes (0.2 to 0.5% on the workload), and the specification
gives no rate or latency that would tell the orders apart. The crossbar's
own bench shows them (below). The symbol queue's own
gate on a pop never acts, because the copy engine pops only a queue whose
head is valid. A swap copies the current limit and base registers into the
next ones, where the mutant of one table copy inverts a base bit, but the
table builder writes all 30 next registers for every code set before it
offers it, and tile control swaps only a good set. The inverted copy is
therefore always overwritten before it can become current.

On the mended RTL (run S12a, with the ``repairs`` run in the bench) the
check catches 27 of 30 (90.0%) and 15 of 20 (75.0%). The survivors of the
first draw are the request arbiter's winner decrement at owner 4 (5), a
table copy's current entry bit in the swap (12) and a reply priority
mask bit (26). Those of the control draw are two copy engine entry
clears (91 and 107), the history owner's ``direct`` held high in the
void flag of its reply (95), a lane's finish flag without its control
reset (101) and a fill-ready term of the copy engine (105). Mutant 95
sits in logic that the owner's mend changed. Run M4 on the same RTL drew
the same 50 mutants and left the same eight.

Each of the eight was then applied to a scratch copy of its module and
run in the unit bench of that module. The sign-off check runs only the
top bench, so its counts stay as above.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does at the unit's ports
     - unit test
   * - 5, 26
     - an arbiter skips or favours one source, which can then wait for a
       whole phase of hot traffic (up to 1,042 cycles)
     - ``crossbar_tb`` already failed on both by its wait limit; its
       round-robin scene now checks the turn order at all 32
       destinations (interface, Collisions and ordering)
   * - 12
     - a code set swapped out and back in without a rewrite comes back
       with base bit 2 of the 1-bit distance code inverted
     - ``table_copy_tb``, swap back (interface, Table and control
       commands)
   * - 91
     - a piece after a redirect asks for the wrong word and lanes, and
       wrong bytes are written
     - ``copy_engine_tb``, redirect distances (specification, Source
       forwarding)
   * - 105
     - a repeat copy loads a reply slot that still holds an older copy's
       word while an owner holds a read back
     - ``copy_engine_tb``, repeat fill at each of the 32 ring entries
   * - 107
     - a missed piece is sent again after one cycle instead of eight
     - ``copy_engine_tb``, retry, which caught it before
   * - 95
     - the reply's void flag changes only in cycles without a valid
       reply, where the interface gives it no meaning
     - none possible; the two copies differed in 6,017 samples of
       ``history_tb``, each with valid low
   * - 101
     - a lane's finish flag differs only after a reset of one cycle
     - none possible; the lane's reset comes from the top's reset stage,
       which holds it for at least three cycles (specification, Clocks,
       reset, modes and test)

The table copy at the top still cannot show 12, since the table builder
rewrites all 30 registers of every set that it offers. The top bench
misses 91, 105 and 107 because no top run redirects a first read in
that way, holds an owner's read back while a repeat copy waits, or
misses a piece. The copy engine's earlier bench let 91 pass because its
write check took an unknown byte as right.

On the RTL of C5a (S31) the check passes at 26 of 30 and 15 of 20. The
survivors are 5, 12, 26, 91, 95, 101, 105 and 107 as above, and 29:
``history_unit.v:512``, a request pushed into an empty read queue gets no
answer for the cycle after its arrival, so it is answered a cycle later
from the head. It changes only reply timing, and no unit scene catches
it yet.

Limits of the repair cases
--------------------------

- ``final_words`` is tuned to its timing: tile 0 needs five to eight
  lanes that ask in its final round, and the final round's first word
  must start a beat. Its third stream (a truncated tile whose missing
  words are only final-round words) fails the RTL before the mend only
  with a beat in ten cycles, not at full input rate, and the variant
  with the parser slowed by skipped packets and split runs is not in the
  case.
- ``adjacent_errors`` runs from one seed, and the order of a failed
  tile's status against the next tile's first beat is checked in that
  case alone.
- The case drives one history unit at its ports, with 13 other queue
  heads rather than 15, since its own group sends nothing.

Model of the history protocol
-----------------------------

The ordering and replay rules of the history path are model-checked in
``model/history.m``, a Murphi model that Rumur turns into a verifier.
It follows the specification (History, copies and retire, Source
forwarding, Tile sequence) rather than the RTL. ``make model`` builds
and runs it outside CI in a little over three minutes on two threads,
with a limit of 270 seconds for the verifier, and fails on any error,
deadlock, unreachable end or uncovered case. ``make model-mutants``
runs three broken copies of the model, each of which must fail with the
message given in ``mk/model.mk``. The verifier's C is compiled with
``-O2 -mcx16``.

The model has two lane groups, each with a copy engine and an owner,
joined by the four crossbar networks. Each network has one FIFO a
source, whose head goes to its destination, so messages from one source
arrive in order and messages from different sources in any order. Two
tiles of eight bytes follow each other, and every interleaving of the
engines, owners, networks, the packer and tile control is explored. An
abort may fall at any point of the first tile. The second tile always
runs to its end.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - groups
     - 8
     - 2
   * - word
     - 8 bytes
     - 2 bytes
   * - tile
     - up to 32,768 bytes
     - 8 bytes (4 words), two tiles in a row
   * - window
     - 32 slots an owner, producers stop 256 words past the pointer
     - 1 slot an owner, 2 words
   * - retire lead
     - 16 words
     - 2 words
   * - reply slots, reads an owner, read queue
     - 16, 4, 4 entries
     - 2, 1, 1 entry
   * - reissue entries, piece credit
     - 2 a slot, 1 an owner
     - 2 a slot, 1 an owner
   * - crossbar queue and credits
     - 4 a source and network
     - 2
   * - record queue
     - 8 copies and the one being sent
     - the copy being sent only, so a copy taken while another sends
       gets no records
   * - record distances
     - sent up to 512, dropped from 1,024
     - sent up to 4, dropped from 8
   * - items
     - 32
     - every symbol of the group (2 or 3), taken in order

Each startstate fixes the symbols of both tiles, five symbols a tile,
dealt to the groups in turn. Scenario 0 is a chain with two distances:
byte 7 is a copy of byte 5 at distance 2, byte 5 of byte 2 at distance
3, and byte 2 of byte 0 at distance 2, each link in the other group, so
a read can be redirected and its piece redirected again. Scenario 1 has
a copy of distance 3 over both lanes of word 2, so that a redirect of
that word splits into two pieces for two owners. In scenario 2, byte 7
comes through a repeat copy of distance 2 and length 3 at byte 4, whose
record for word 3 carries distance 4. The runs are scenarios 0 then 1,
1 then 2, and 2 then 0, so that forward records of the first tile that
are still on their way land in the second.

.. list-table::
   :header-rows: 1

   * - check
     - how it is made
   * - every byte a read or piece returns, outside ``moved``, is the
       reference byte
     - assertion in the engine when the reply arrives
   * - every word retires complete and correct, in tile order
     - assertion at the packer, which takes the words in order
   * - a write lands in its own word's window slot, and each byte is
       written once
     - assertion in the owner
   * - no message in a state that does not expect it
     - assertions: reply to a free slot or idle entry, second reply to a
       first read, miss for a first read, void reply in the engine's own
       tile
   * - queues and credits
     - assertions: read queue and piece queue overflow, piece credit
       returned twice; range types on every count
   * - no deadlock
     - every state has a successor, and only the finished state idles
   * - no livelock
     - liveness: the end of the second tile can be reached from every
       state, so retries and misses cannot go round for ever
   * - the model reaches each case
     - cover statements, each of which must be hit: a first read and a
       piece redirected, a piece missed, a split redirect, a record of a
       repeat copy at a multiple of its distance, a read answered from
       the bank, a parked read voided, an abort with a read parked, a
       request dropped after an abort, and records dropped for the other
       tile or outside the window

The model explores 647,071 states in 157 seconds and finds no error. Its three mutants
fail as they should:

.. list-table::
   :header-rows: 1

   * - mutant
     - what is broken
     - result
   * - ``parity``
     - owners keep forward records of the other tile
     - a read of the second tile gets a wrong byte, because a record of
       the first tile that arrived after the history tile start
       redirects it
   * - ``distance``
     - a redirected piece takes the new distance instead of adding it
       to its entry's
     - a wrong byte at the end of the two-distance chain
   * - ``drain``
     - the next tile starts right after an abort
     - a read of the aborted tile arrives after the history tile start,
       takes the read queue entry, and the new tile's read overflows it

Some rules had to be settled to write the model. Time is left out, so
an owner decides each answer when it sends it (the RTL decides a cycle
ahead), round-robin choices become any order, and a missed or refused
piece may be sent again at once instead of 8 cycles later. Pieces are
not given priority over first reads, which only adds interleavings.
The 64-cycle abort drain is taken to empty all four networks, because
the next history tile start waits until they are empty. After a normal
tile end the next history tile start goes out as soon as the packer has
taken the last word, while records of the old tile may still be queued
or on their way. An engine opens the next tile once its items are done
and the start has arrived, and clears its record queue then, as the RTL
does. Each item writes its own bytes of a word, without the word
stage's combining.

The model leaves out the repeat buffer's order among repeat copies
(each scenario has at most one), bank timing and the bank reply stage,
the retire and write-limit pointers at their real distances, the halt
policy, errors and reset. With two-lane words a
split leaves one lane an entry, so a redirect is never refused for want
of a third entry. No scenario has two pieces of one engine at one owner
at the same time, so a model without the piece credit check still
passes. With two tiles a message two tiles old cannot be told apart by
its parity, as in the design.

Netlist checks
--------------

Sign-off traces no scan chain, runs no four-state simulation and does
not count Vt flavours, so we check these on the netlist of each level
ourselves. ``make netlist-checks`` runs all six targets below. They read
``build/LEVEL/7_place.v``, and another netlist, such as the routed one,
is given with ``NETLIST_lane_group=`` and ``NETLIST_dcmp=``. The top is
always checked with the lane group's own netlist in each of its eight
groups, so the whole chip is simulated flat at gate level. Every check
ends with a PASS or FAIL line and exits non-zero on failure.

.. list-table::
   :header-rows: 1

   * - target
     - what must hold
   * - ``scan-shift-LEVEL``
     - Each chain is traced from ``scan_in[c]`` to ``scan_out[c]``
       through buffers, inverters and, at the top, the groups' own
       chains. Every scan flop lies on a chain, and chains 16g to 16g+15
       run through ``u_group<g>``. With ``scan_en`` high, a PRBS-31
       pattern 32 bits longer than the longest chain is shifted into all
       chains at once, and every ``scan_out`` bit must equal the pattern
       delayed by the chain's flops and inverted once for each flop and
       inverter on the way.
   * - ``reset-xcheck-LEVEL``
     - From an unknown start, ``rst_n`` is low for three edges, as the
       top's first reset stage holds it at the least, and the inputs
       then stay idle (valids, credits and data low, readies high). Every
       output of the level's port table whose name ends in ``valid``,
       ``ready``, ``done`` or ``fail`` must be known at each sample from
       R1 on, for 128 cycles.
   * - ``vt-share-LEVEL``
     - SLVT cells are at most 32% of the standard cells of each level
       and of the whole chip (the top's cells plus eight times the
       group's). Tap, fill and decap cells are not counted.

The control outputs are ``in_ready``, ``st_valid`` and ``l2_valid`` at
the top, and ``rr_valid``, ``hw_out_valid``, ``hr_req_out_valid``,
``hr_rep_out_valid``, ``ht_out_valid``, ``er_done`` and ``er_fail`` in
the group. The check reads them from the port tables of the interface
specification, so a new port of that kind is watched without a change.

Both simulations run in four states with the kit's cell models and
their timing switched off, and with our SRAM model from ``tb/models/``.
The kit models only its RVT cells, so the checks write LVT and SLVT
copies of those models, with the module names changed, into
``build/checks/``. The simulator command is set in ``tools/``.
