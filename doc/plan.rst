Varkaus-DCMP specification
==========================

Varkaus-DCMP expands our swizzled Deflate stream from the storage DMA
straight into GPU memory. Compressed 32-bit words arrive eight to a
256-bit beat and are dealt to 32 decode lanes. Each lane decodes its own
bit stream, a prefix sum places every round of 32 symbols in the tile,
copy engines write the bytes into a 32 KB history spread over eight lane
groups, and an output packer streams each finished tile to the L2 fabric
at up to 32 bytes a cycle.

The design runs on one clock, ``clk``, at 900 MHz (1.111 ns) on ASAP7
at the slow corner (SS, 0.63 V, 100 C). It has two levels: the top
``dcmp`` and the hardened partition ``lane_group``, placed eight times
as ``u_group0`` to ``u_group7``. Lanes 4g to 4g+3 live in group g.

The port-level behaviour, every message format and the outcome of every
collision are in the interface specification (Varkaus-DCMP interface,
all sections). This document gives the format, the units, the sizes and
the physical plan.

Stream format
-------------

The input is a sequence of packets. A packet starts on a beat boundary
with a header beat and is followed by the number of payload beats given
in the header. Bit 0 of a beat is bit 0 of ``in_data``.

.. list-table:: Header beat fields common to every packet
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - packet type: 1 tile configuration, 2 block header, 3 word run;
       any other type is skipped together with its payload
   * - 15:4
     - payload beats that follow the header beat (0 to 4095)

.. list-table:: Tile configuration (type 1, no payload)
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - tile id, returned in the tile's status
   * - 47:32
     - uncompressed tile size in bytes, 1 to 32768
   * - 63:48
     - compressed word count of the tile, over all lanes
   * - 106:64
     - destination base address, bits 47:5 (the tile starts on a
       32-byte boundary)
   * - 107
     - error policy: 0 halts until reset, 1 drops the rest of the tile

.. list-table:: Block header (type 2)
   :header-rows: 1

   * - bits
     - field
   * - 16
     - final block of its tile
   * - 18:17
     - block type as in Deflate: 1 fixed Huffman, 2 dynamic Huffman;
       0 and 3 are the error "bad block type"
   * - payload
     - dynamic blocks only: the Deflate header bits from HLIT onwards,
       first bit in bit 0 of the first payload beat

The table builder keeps at most nine payload beats of a header, which is
enough for the longest dynamic header (2,283 bits), and ignores any
further beats. Header bits past the last payload beat read as zero.

.. list-table:: Word run (type 3)
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - tile id of the tile that the words belong to
   * - 47:32
     - exact word count n, 1 to 32760
   * - payload
     - ceil(n/8) beats; word i is in beat i/8 at bits 32(i mod 8)+31
       down to 32(i mod 8); pad words after word n-1 are skipped

Header fields not listed are written as zero and ignored.

Lane bit streams
~~~~~~~~~~~~~~~~

Every lane has its own bit stream in each tile: the concatenation of the
words dealt to it, bit 0 of each word first. Inside that stream the
Deflate conventions hold unchanged: a Huffman code is sent from its most
significant bit, and extra bits are sent as a value, least significant
bit first. Literal/length symbols 286 and 287 and distance symbols 30
and 31 are the error "unused code", and so is any bit pattern that is
not a code of the current code set.

The symbols of a block are the literals and length-distance pairs in
output order. Symbol n of the block goes to lane n mod 32, so round r of
the block holds symbols 32r to 32r+31. After its last symbol of the
block, every lane sends its own end-of-block code (symbol 256) in the
next round that it takes part in. A lane takes no part in the remaining
rounds of a block once it has sent its end-of-block code, so the last
round of a block is usually partial. Rounds are numbered from zero at
each tile start and continue across the blocks of the tile. The tile's
output is the output of its symbols in (round, lane) order, which is the
order of the original Deflate symbols.

Word dealing
~~~~~~~~~~~~

The words of a tile are dealt to lanes in one fixed order, and the
encoder lays them out in the word runs in exactly that order.

1. At the tile start every lane is dealt K = 4 words, lane by lane, four
   times round the 32 lanes (word i of the tile goes to lane i mod 32).
   The initial deal counts against the tile's word count like any
   request.
2. After that, a lane asks for one word each time its count of consumed
   bits reaches or passes a multiple of 32. The bits of a symbol are its
   code, its extra bits and, for a pair, the distance code and its extra
   bits. A lane can ask for 0, 1 or 2 words in one round, since a pair
   takes at most 15+5+15+13 = 48 bits.
3. Requests are served in (round, lane) order, and the requests of one
   lane in one round in the order that they were made.
4. Once the tile's word count has been dealt, every further request of
   the tile is answered with the no-word code. A request is also
   answered with no-word when its tile is truncated, that is when the
   count has not been reached and either the stream has moved on to a
   word run of another tile or the parser has closed its word FIFO.

The parser counts the words of a run against the oldest configured tile
whose count has not been reached. Words past that count are dropped, and
so is a whole run that names the tile whose count was reached last. A
run that names any other tile ends the oldest tile as truncated and is
compared with the next tile in turn, and a run that matches no pending
tile is dropped. A run is compared with the oldest pending tile before
the tile whose count was reached last.

The table builder is full when it holds a code set that tile control
has not taken, a decoded header waiting for that set to be taken and a
third header in its buffer. Whenever a block header waits at the
parser's head while the word FIFO is empty and the builder is full, the
parser closes the word FIFO for the next cycle, and the router answers
with no-word every request that finds no word at the head. In a complete
stream this never happens while a lane waits, because when the builder
is full with the set of block p, the waiting header is that of block p+3
or later, and every word that the lanes can ask for before they take that
set comes ahead of it.

A lane decodes a symbol as soon as at least 28 bits lie ahead of its bit
pointer. Once one of its requests has been answered with no-word, it
decodes with the bits that it has; a symbol whose bits run past them
stops the tile with "input ended". A lane also reports input ended when
fewer than 15 bits are left and they hold no whole code, and when its
next code is longer than the bits left, even if that code is of an
unused symbol. A word dealt past the end of a lane's stream is written
by the encoder as zero.

Block header placement
~~~~~~~~~~~~~~~~~~~~~~

Blocks are numbered on across tiles. The header of block j+1 follows in
the stream the last word dealt for the round in which block j-1 ends;
the headers of the first two blocks of the stream come first. A tile
configuration packet immediately precedes the header of its tile's first
block. The table builder buffers one header, so it builds block j+1
while the lanes decode block j, and the stream never blocks while a lane
still needs a word to finish block j-1. A word run holds words of one
tile only, and is split wherever a header falls among its words.

Errors and policies
~~~~~~~~~~~~~~~~~~~

A tile stops at its first error in (round, lane) order. Errors found by
the table builder belong to the first round of the block whose code set
is bad; a CRC mismatch (CRC revision only) is found after the tile's last
round.

.. list-table:: Error codes (``st_data`` bits 19:16)
   :header-rows: 1

   * - code
     - error
     - found by
   * - 0
     - none
     -
   * - 1
     - unused code
     - lane
   * - 2
     - input ended
     - lane
   * - 3
     - distance before the start of the tile
     - prefix-sum unit
   * - 4
     - output past the tile size
     - prefix-sum unit
   * - 5
     - output short of the tile size at the final end-of-block
     - prefix-sum unit
   * - 6
     - bad block type
     - table builder
   * - 7
     - over-subscribed code set
     - table builder
   * - 8
     - no end-of-block code (literal/length symbol 256 has length 0)
     - table builder
   * - 9
     - more than 286 literal/length or 30 distance codes
     - table builder
   * - 10
     - repeat code overruns the code lengths, or repeats a length
       before the first one
     - table builder
   * - 11
     - CRC-32C mismatch of a lane (CRC revision; spare in the base)
     - lane group
   * - 12 to 15
     - unused
     -

A pair whose distance reaches before the start of the tile and whose
output runs past the tile size reports error 3.

Incomplete code sets are accepted; a code that they leave unused is the
error "unused code" only if it is met in the stream. A distance code set
with no codes is accepted for a block without pairs.

The code-length code of a dynamic header is checked in the same way. If
it is over-subscribed, or if the header holds a bit pattern that is none
of its codes, the set is error 7. A header with several faults reports
the first one in header order: error 9 from HLIT and HDIST, then the
code-length code, then error 10 while the lengths are read, then error
8, and last error 7 for the literal/length set and the distance set.

Under the halt policy the tile's status reports the error and the block
then stops until reset: ``in_ready`` stays low and nothing more is
written or reported. Under the drop policy the rest of the tile is
dropped, its status reports the error, and the next tile is decoded
normally. In both cases the L2 stream holds a prefix (possibly empty) of
the beats that the correct tile would have, and the status byte count is
the number of bytes written. The prefix is the whole tile when the error
is found only after the tile's last beat was formed.

Units and pipeline
------------------

Lane group
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - lane decoder (x4)
     - ``lane_decoder``
     - bit buffer of K words with bit pointer, window select, length
       finder, table address, entry decode, extra-bit extraction, round
       report, symbol queue of SYMQ_DEPTH entries
   * - table copy (x2)
     - ``table_copy``
     - current and next table macro, limit and base registers for the
       current and next code sets, the address multiplexer for its two
       lanes, and the table write port
   * - copy engine
     - ``copy_engine``
     - the group's symbols of each round in order, a ring of 32 items,
       source reads in symbol order into 16 reply slots, the picker and
       word stage that form destination words out of order, write
       combining, the 64-byte repeat buffer, the forward record queue and
       generator, two reissue entries a reply slot
   * - history unit
     - ``history_unit``
     - two history banks, the write-combining window of 32 words, two
       forward records a window slot, one read queue and one piece queue
       per requesting group, retire

Lanes 0 and 1 of a group share table copy A, lanes 2 and 3 table copy B.
The current macro of a copy is read every cycle, by its first lane on
even cycles and its second lane on odd ones, so a lane completes one
lookup every two cycles. A literal or an end-of-block takes one lookup
and a pair two.

The lane loop is two cycles. In the first, the bit pointer selects a
15-bit window from the 128-bit buffer (the first stream bit becomes the
window's most significant bit), the window is compared with the 15 limit
registers of the alphabet in use, the shortest length L whose limit lies
above the window is chosen, and the table address is formed from the
top L window bits plus the base register of L. In the second, the macro
data (218 ps access, typical view only, so 10% derate) passes the
4-to-1 entry select, and the code length plus the entry's extra-bit
count advances the bit pointer. The extra-bit values are taken from the
buffer one stage later, so the loop carries only the pointer advance.

Each decoded symbol is pushed into the lane's symbol queue, and at the
same time its round report (output length, distance, refill count,
end-of-block flag, error) leaves the group through a port register. A
report needs a credit from the router, and the lane holds up to five. The
symbol waits in the queue until its round's offset returns on ``ro_``
and the copy engine takes it.

The copy engine turns the symbols into items, one a cycle: a run of up to
four literals from consecutive lanes, or one copy. Items enter a ring of
32 entries in symbol order. The issuer walks the ring in the same order
and sends each copy's source reads, one word a cycle. Every cycle the
picker takes the oldest item whose next step is ready and loads it into
the word stage, which forms one destination word and passes it to the
write port. A literal run is always ready. A copy is ready for its next
word once the source words under it are back, and a repeat copy once its
turn at the repeat buffer has come and the buffer is loaded. So a copy
that waits on a read parked at an owner holds up only itself, and the
literals and copies behind it go ahead. For example, if lane 1's copy
reads bytes that group 3 has not written yet, lane 2's literal and lane
3's copy of old bytes are written meanwhile, and lane 1's words follow
when the reply comes. Items still leave the ring in order, so an entry
is free again only once every older item is done.

Top
~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - stream parser
     - ``stream_parser``
     - input FIFO at the west edge, packet decode, tile configuration
       queue, header buffer, word FIFO
   * - table builder
     - ``table_builder``
     - code length decode from the buffered header, code set checks,
       canonical codes, table and register writes on ``tw_``
   * - refill router
     - ``refill_router``
     - one report FIFO per lane with credits, the deal frontier,
       dealing up to eight words a cycle, round completion
   * - prefix-sum unit
     - ``prefix_sum``
     - each round's 32 lengths to offsets, one base offset per group,
       distance and size checks
   * - tile control
     - ``tile_control``
     - tile sequence, swaps, tile starts, abort and drain, status
   * - history crossbar
     - ``history_crossbar``
     - write, record, read-request and read-reply networks between the
       groups
   * - output packer
     - ``output_packer``
     - retired words in tile order, four a cycle, the retire pointer
   * - L2 output stage
     - ``l2_skid``
     - output register at the east edge behind a credit-counted FIFO,
       and each tile's count of transferred bytes

The prefix-sum unit takes a round in three cycles. In the cycle that
``rb_valid`` is asserted it forms the lane offsets within each group,
the group sums and their pair and quad sums, and registers them with the
round's distances, errors and mask (936 flops). In the second cycle it
completes the group offsets, adds the round start from the tile's
running total, makes the distance and size checks and registers the lane
codes and group bases. In the third it picks the first error in lane
order, and ``ro_`` and ``ps_err_`` are registered at its end, so a
round's offsets reach the group pins three cycles after ``rb_valid``.
The running total is updated in the second cycle, so rounds can arrive
back to back. ``ps_busy`` is asserted from ``rb_valid`` until the
round's verdict has been sent. With the whole sum and check in one cycle
the path from the router's report registers ended 2 to 8 ps inside the
clock at placement, and 133 ps outside it on an earlier netlist.

Refill timing
~~~~~~~~~~~~~

The router deals a request as soon as every report before it in
(round, lane) order has arrived. A request reaches its lane's bit
buffer within 6 cycles of the cycle in which the last report that it
waits for leaves its lane.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 1
     - lane group
     - report registered at the group's output port
   * - 2
     - spine
     - registered in the router's report FIFO
   * - 3
     - router
     - frontier advanced, requests ranked by a prefix count over the
       lanes it passes
   * - 4
     - router
     - eight words and the per-lane slot selects registered
   * - 5
     - lane group
     - registered at the group's input port
   * - 6
     - lane
     - word written into the bit buffer

The frontier passes, in one cycle, every consecutive lane of the
current round whose report is present (or which takes no part in the
round) while the words that it asks for fit into the eight slots. A
lane whose two requests do not both fit waits for the next cycle. Once
the current round is complete, the frontier goes on in the same cycle
into the next round with the lanes that have already passed it, so the
report that completes a round heads the same deal as the requests behind
it. The mean request rate is about five words a cycle, so the bound is
missed only behind a burst of more than eight requests, or for a lane
two or more rounds ahead of the frontier.

The router's own assertion checks the bound as follows. Let A be the
cycle in which the last report that a request waits for arrives in the
router's report FIFO. The request must be ranked in cycle A+1 (cycle 3
of the table above), unless one of these holds at the end of cycle A:

1. A burst: the requests ahead of it that are not yet ranked, together
   with its own, are more than eight.
2. Its round is two or more rounds past the round the frontier is in.
3. Its own lane still holds an earlier report that the frontier has not
   passed. A lane passes one report a cycle, so a lane that has run two
   rounds ahead while the frontier catches up drains one round a cycle.

The bound also assumes that the dealer finds its words at the parser's
head, so a request is not checked when the dealer waited for words, or
dealt the initial words, in any cycle from A on. For example, if lane 9
has reported rounds 4 and 5 while the frontier still waits in round 4
for lane 3, the report of lane 3 ranks lane 9's round 4 request in the
next cycle, and its round 5 request a cycle later under rule 3.

The requests that the frontier passes in a cycle form one ranked batch.
In cycle 4 the dealer takes the batch's words from the parser's head
(``wf_pop`` in the same cycle, so the next cycle sees a full head
again). When the head shows fewer words than the batch needs, the first
ranks are served and the rest wait in a two-entry batch queue, and the
frontier stops while that queue is full. Waiting this way also ends a
truncated tile whose last word is alone at the head, because no-word is
known only once the next tile shows or the parser closes its word FIFO.

History, copies and retire
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's output lives in 16 banks of 256 words of 8 bytes. Word w
(bytes 8w to 8w+7 of the tile) is owned by group w mod 8, in its bank
(w/8) mod 2, row w/16. A copy engine sends each destination word's bytes
(word, byte mask, data) to the owner, and the owner merges them in its
write-combining window, one slot per word, slot (w/8) mod 32. No producer
writes a word at or beyond the retire pointer plus 256 words (W = 2048
bytes, 32 slots an owner), so two live words never share a slot. The
number of slots an owner is the parameter ``WINDOW_SLOTS`` of both the
history unit and the copy engine, and the two must match, because the
engine's stall point (the retire pointer plus 8 x ``WINDOW_SLOTS`` words)
is what keeps two live words out of one slot.

An owner retires its words in order. Its next word retires once all of
its bytes are valid (bytes past the tile's last byte index count as
valid) and it lies less than 16 words past the retire pointer. Retiring
writes the word to its bank, frees the slot and sends the word to the
packer on ``ht_``. An owner retires all of its words up to the end of
the tile's last beat, so the words of that beat past the tile's end
retire as zeros. A bank serves one access a cycle, and a retire write
goes first.

A read names a word and the bytes that it needs. The owner answers from
its bank once the word has retired, and from the window once those
bytes are valid and the word lies fewer than 32 of the owner's words
past its next word to retire; otherwise the read waits at the head of
its queue. Reads are not held to the write window, so a read may name a
word that shares its slot with an older word still waiting there, and
it waits until its own word is that slot's.
Each owner keeps one read queue of four entries per requesting group and
serves, once a cycle, any queue head that can be answered, in
round-robin order. A copy engine issues its reads in its own symbol
order, at most four outstanding to each owner and at most 16 in all,
and reserves the reply's slot before it asks. The 16 reply slots form
a ring, so a copy's source words sit in consecutive slots, and the issuer
waits while the next slot of the ring is still held. A younger copy
issues its first read only after every read of the older copies. The
queue depth is the parameter ``QUEUE_DEPTH`` of the history unit and the
limit an owner is ``OWNER_READS`` of the copy engine. The depth must be
at least the limit, because an owner drops a request that finds its
queue full, and with the two equal a request always finds room.

The copy engine forms each copy's words as soon as that copy's own source
words are back, in any order among copies, and a word gives up its reply
slots once it has left the word stage. Only a word below the retire
pointer plus 256 words is picked, so a word waiting at the write port is
never one that the window holds back. With reads in symbol order, the
oldest unfinished byte of the tile can always be produced: its copy's
older items are all done, every slot and owner queue entry of its group
is held by reads of that copy or younger ones that it does not wait for,
and its source bytes are all written. Its reads find room at their
owners, since the limit an owner equals the queue depth, and in each
queue they stand ahead of every younger read of their group, because
reads are issued in symbol order. So the history cannot deadlock.

A copy whose length is above its distance and whose distance is at most
64 bytes reads its first D source bytes once and repeats them from the
copy engine's 64-byte repeat buffer. The buffer serves one such copy at
a time, in symbol order: the copy loads its source words into the
buffer, then forms all its words from it, and the next repeat copy waits
until then. Other items go on meanwhile.

An owner counts the bytes of the write arriving at its port in the same
cycle, both for the next word to retire and for the reads it can answer
next cycle. Replies from the window, and void replies, leave in the cycle
after the choice, and a bank read takes one cycle more. While it does,
only a bank read can be served. If the round-robin then reaches a head
of another kind, nothing is served in that cycle, so no head is passed.
A retired word is not answerable in the cycle in which its bank takes a
retire write, and it is the next cycle, since retires alternate banks.
Such a held head keeps its turn: with the round-robin pointer on it,
nothing is served in that cycle, and a grant further on leaves the
pointer on the held head rather than past the grant.
The crossbar grants each destination a cycle
ahead, from the queue heads after that cycle's pushes and pops, so a
message spends one cycle in its source queue and reaches the lane
group's port register in the next. Without contention a read round trip
runs as follows, counted from the cycle in which the read is issued.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 1
     - copy engine
     - read issued, slot reserved, request registered at the port
   * - 2
     - spine
     - request in the crossbar's source queue, granted for cycle 3
   * - 3
     - spine
     - request registered at the owner's port
   * - 4
     - owner
     - request found answerable for the next cycle
   * - 5
     - owner
     - request chosen, window data registered at the reply port
   * - 6, 7
     - spine
     - reply through the crossbar into the group's port register
   * - 8
     - copy engine
     - reply counts as back, destination word picked
   * - 9
     - copy engine
     - word formed and registered at the write port

A write takes cycles 10 and 11 through the crossbar in the same way and
is registered at the owner's port at the end of cycle 11, so in cycle 12
the owner can retire the word and count it for reads. A word
is held back from the write port only while the next word from the word
stage lands in the same destination word, and a word that reaches its
last byte while nothing is held goes to the port at once.

Tiles do not mix in the history. A copy engine starts writing tile t+1
only once tile t has fully retired and the history tile start for t+1
has arrived on ``tw_``. Every crossbar message and the retire pointer
carry the tile parity, and owners drop writes and void reads of the
other parity.

An abort leaves the crossbar credits as they are, because messages
already in the crossbar still return theirs. After an abort an owner
answers the reads parked in its queues with void replies, as its reply
credits allow, and drops every new write and read until the next
history tile start. The abort reaches the owner a cycle after it is on
``tw_``. A read that the owner chooses in that cycle or in the next
still gets a reply of its kind (window data, bank data or a redirect),
whose content carries no meaning: the copy engine has cleared the read
at the abort, and the reply carries the old parity, so nothing uses it.
Every read chosen later is answered void. The abort carries no tile
number, since it always applies to the tile of the last history tile
start. The history tile start also reaches the owner a cycle after
``tw_``. A read chosen by then is answered as chosen, with data of the
old parity, and the start drops the others, clearing the window, the
read queues and the piece queues again. A copy engine keeps
taking ``ro_`` after an abort, since any round that arrives then belongs to the next tile, and holds
that tile's first round until the history tile start. Bytes outside a
message's mask carry no meaning, in writes and in read replies.

Source forwarding
~~~~~~~~~~~~~~~~~

A copy whose source bytes another group's copy is still forming would
wait for that copy's whole round trip, 8 cycles a link of a chain, and
on the standard workload a third of the output lies in such chains
(runs/copy_chains.rst). So the owner of a missing byte tells the reader
where the byte comes from, and the reader fetches it from there itself.

When the copy engine's front takes a copy of distance at most 512
bytes, it also puts the copy (position, length, distance) into a queue
of 8, besides the copy whose records are being sent. A copy that finds the queue full gets no records. A generator
takes the queue's head and sends one forward record a cycle (word, byte
mask, distance) to the owner of each of the copy's destination words,
once that word lies below the write limit. A record's distance moves
the word's bytes of the copy onto their source. For a repeat copy
(length above distance, distance at most 64) that is the smallest
multiple of the distance above the offset, within the copy, of the
word's first byte of the copy. For example, a copy at byte 100 with
distance 3 sends for word 13 (bytes 104 to 111) the distance 6, which
moves byte 104 onto byte 98.

Each window slot keeps the last two records of its word, and a third
replaces the older one. Both are cleared when the word retires, and at
a history tile start or abort. A record of the other parity, or for a
word that does not lie within 32 of the owner's words from its next word
to retire, is dropped, so a record that arrives in its word's retire
cycle or later is dropped too. A record that arrives in the cycle of a
read of its word is seen by that read. The owner keeps 10 bits of the
distance and drops a record of 1024 or more, which no engine sends, since
a record's distance is at most 512, or 257 + 64 for a repeat copy. The
distance fields of the record and reply messages are 15 bits wide all the
same, which costs 20 pins a group. They stay at 15 bits with the pins as
they are at the RTL freeze: narrowing them would save those pins and a few
bits of the record and reply paths, against a new layout and sign-off of
both levels, and the group's north edge has room for them.

A read whose missing bytes are all covered by one record of its word is
answered at once with a redirect, the newer record first. The reply
carries the bytes that are present, the missing ones as ``moved`` and
the record's distance. The requester keeps the present bytes in the
reply slot and reads the moved ones again at that distance, as pieces.
With the distance D, the slot's lanes at or above D mod 8 lie in the
word D/8 before the slot's word, and the lanes below it in the word
before that, so one redirect asks for one or two pieces. Each reply slot
has two reissue entries (lanes, distance, retry count) for them, and
counts as filled once its first read has replied and no entry is left.

An owner holds one piece queue entry for each requesting group, and
answers a piece at once: with data, with a further redirect, whose
distance the requester adds to the entry's, or with a miss, which is a
reply with void and redirect both set. After a miss, or a redirect that
would need a third entry, the same piece is sent again 8 cycles later.
The copy engine sends its pieces ahead of its next first read, from the
oldest slot first, and holds one piece credit at each owner, returned by
the piece's reply. Pieces count neither against the four first reads an
owner nor in its read queues.

The owner decides on a redirect a cycle ahead, like every other answer,
from the bytes and records as they will stand after the write and record
arriving now. It does so for the head of every read queue and piece
queue and for the request arriving now. The read behind a first read
that is served now is looked at only for the window and the bank, and
can take its redirect a cycle later, once it heads its queue. A redirect
leaves the reply port in the cycle after the choice, as a window reply
does. After an abort an owner answers the pieces in its piece queues
void, as it does the parked reads, and the copy engines clear their
entries and piece credits. An engine clears its record queue at the
abort and again at the next tile's first round, since a record of tile t
left in the queue would otherwise go out with tile t+2, whose parity is
the same.

The history still cannot deadlock. First reads keep their order, their
limits and their queues, so the argument above holds for them. Pieces
never occupy a read queue. A piece at the head of its piece queue is
answerable in every cycle except one in which its bank takes a retire
write, and a head held that way keeps its turn. So once reply credits
are there, the owner's round-robin over its 16 queue heads answers every
piece, from the window or from a bank, after at most 15 other replies.
Its reply returns its credit.
Every redirect has a positive distance, so it moves bytes onto older
bytes of the tile, and a chain of redirects ends. The pieces of the
oldest unfinished byte target bytes that are older still, which are all
written, so its next try is answered with data.

Tile sequence
~~~~~~~~~~~~~

Tile control runs the lane side and the history side of the tiles
separately. On the lane side, tile t+1 starts (lane tile start, swap into
its first code set, then the initial deal) once the frontier has passed
the final end-of-block of tile t, every group has reported tile done on
``er_`` and the router has dealt a word or no-word for every request of
tile t, those of its final round included. On the history side, the history tile start for t+1 is sent
once the last beat of tile t has left the packer. A tile's status is
sent after its last beat has been accepted on ``l2_``.

When the frontier meets an error, it stops, and no further round offset
or word of the tile is sent. Tile control waits until the history side
has reached the failing tile, broadcasts abort on ``tw_``, waits 64
cycles for the crossbar and the spine to drain, and sends the status.
The drain must outlast every request of the failing tile in the
crossbar: an owner queues a read or piece of the old parity that arrives
after the next history tile start and answers it void, but the request
holds its queue entry meanwhile, so a request of the new tile could find
the queue full and be lost (the protocol model shows this when the next
tile starts without the drain).
Under the drop policy it then starts the next tile; the parser and the
router drop the failed tile's remaining words and the builder its
remaining headers. Under the halt policy it stops.

Tile control keeps up to four tiles, one per seq, and the history tile
parity is bit 0 of the seq. The history side starts a tile only once
the lane side has finished the tile before it, so an abort never meets a
history side that has moved past the failing tile. The abort goes out
at least four cycles after the frontier stopped, since a report credit
still on its way would otherwise land after the lanes have reset theirs
to five. ``halt`` rises as soon as a tile under the halt policy fails,
and builder writes wait from the error until the drain ends. A status
leaves only when the lane side has also finished the tile, because a
failed lane check (error 11) can come after the tile's last beat. Tile
control does not wait for ``er_done`` of a failed tile, so its status
leaves once the last beat that it formed has been accepted on ``l2_``
and the drain has ended.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - K, bit buffer depth
     - 4 words
     - a pair takes at most 48 bits and a window needs 28 more; with
       the 6-cycle refill a lane at the frontier consumes at most
       3 lookups (72 bits) before the word lands, so 28 + 72 + 31
       partial bits ask for just over four words; a power of two keeps
       the pointer a plain 7-bit counter, and bursts of maximum pairs
       stall for a cycle or two
   * - W, combining window
     - 2048 bytes (256 words, 32 slots an owner)
     - a word holds its slot from its first byte until it retires, and
       under load the oldest missing byte sits in writes still in flight
       or in copies being formed while younger words are written far
       ahead of it. On the standard workload the youngest word written
       runs on average 127 words (about 1,000 bytes) ahead of the
       retire pointer at W = 2048. With symbol queues of 8 entries, the
       producers stall at the window at 512 bytes and the workload gives
       7.35 bytes a cycle. It gives 7.89 at 1024 bytes, 8.23 at 2048 and
       8.41 with no window at all,
       so 2048 takes most of what a wider window can bring, and the
       remaining gap to 12 lies elsewhere
   * - retire lead
     - 16 words past the retire pointer
     - two words an owner; with a 6-cycle loop from retire to the new
       pointer that sustains 16/6 = 2.7 words (21 bytes) a cycle
   * - report credits and report FIFO
     - 6 credits and 6 FIFO entries a lane
     - a lane spends a credit at its lookup in cycle 0. The report leaves
       the lane at the end of cycle 3 and enters the router's FIFO at the
       end of cycle 4, the frontier can pass it in cycle 5 and registers
       the credit, the group's port band takes the credit in cycle 6 and
       the lane's count in cycle 7, and it can be spent again in cycle 8.
       Even and odd lanes look up a cycle apart, so a lane whose lower
       neighbour looks up a cycle later waits one cycle at the frontier.
       The frontier passes at most eight word requests a cycle, so a
       round in which all 32 lanes ask for a word takes it four cycles
       instead of one, and the loop of the last lanes grows to 12 cycles.
       At one lookup every two cycles that loop holds six lookups (cycles
       0 to 10). Such rounds are common: with random literal bytes all
       literal codes of a dynamic block but one have 8 bits, and every
       lane asks for a word in every fourth round. On the top testbench's three tiles of random
       literals (the fixed codes, then two dynamic blocks), five credits
       give 14.15 bytes a cycle and six with SYMQ_DEPTH 8 give 15.90. The
       router pushes a report without checking the FIFO's count, so each
       FIFO has one entry a credit. In synthesis each entry adds about 33
       flops a lane at the top (the 26-bit report, four frontier bits and
       their flag, and the FIFO pointers), 1,056 in all
   * - SYMQ_DEPTH
     - 8 (4 to 16 allowed)
     - a lane reserves a queue entry at its lookup in cycle 0 and pushes
       the symbol at the end of cycle 3. The last report of a round comes
       from a lane of the later phase, looked up in cycle 1, so the
       frontier completes the round in cycle 6, the prefix-sum unit works
       on it in cycles 7 to 9, the offset reaches the group's pins in
       cycle 10 and the copy engine's round FIFO at the end of cycle 11,
       and the engine takes the group's symbols in cycle 12. The entry can
       be reserved again in cycle 13. A round of 32 word requests keeps
       the frontier three cycles longer (see the report credits), which
       stretches the loop to 16 cycles, so it holds eight lookups at one
       every two cycles. On the random literal tiles, SYMQ_DEPTH 7 with
       six credits stays at 14.15 bytes a cycle, 8 gives 15.90 and 9
       gives 15.92. In synthesis, depth 8 costs about 2,000 cells over
       depth 7, because the queue and reservation counters take a fourth
       bit, besides one more 34-bit queue entry a lane and one more
       21-bit entry of the copy engine's round FIFO (SYMQ_DEPTH + 2
       entries)
   * - read credits
     - 16 a copy engine (the low 4 bits of the 5-bit tag), 4 an owner,
       owner queues of 4 entries a requesting group
     - an unloaded read round trip is 9 cycles, but under load a read
       holds its slot far longer, because most reads park at the owner
       until other groups write the bytes. With 8 slots and 2 an owner
       the engine issued 0.126 reads a cycle, a slot was held for 31
       cycles on average and the issuer waited for the next ring slot in
       20% of cycles and for an owner in 24%. Little's law then caps the
       reads at 8 / 31 = 0.26 a cycle even with every slot busy, and the
       ring order leaves only 3.9 slots busy on average. At 16 slots and
       4 an owner the engine issues 0.161 reads a cycle and holds 8.5
       slots for 52 cycles each, since reads now go out further ahead of
       their bytes. The owner queues must be as deep as the limit an
       owner (History, copies and retire)
   * - forward records
     - copies of distance up to 512 bytes, 8 queued a copy engine, 2
       records a window slot
     - in the cycle model the standard workload gives 12.30 bytes a cycle
       with these sizes, 12.14 with records for every distance (they crowd
       the queue) and 11.59 with one record a slot. Records of a repeat
       copy are worth 0.7 bytes a cycle. A distance up to 512 needs 10
       bits in the owner
   * - reissue entries
     - 2 a reply slot, 1 piece credit an owner, a miss tried again after
       8 cycles
     - the moved bytes of one read are at most 8 lanes, which lie in at
       most two source words. A piece redirected again needs a second
       entry only if its lanes split, and on the standard workload 23 of
       3,833 such redirects found the second entry held
   * - items in flight
     - 32 a copy engine
     - the workload has one copy per 11.7 output bytes and about 0.9
       literal runs between two copies, so 12 bytes a cycle over 8
       groups asks each engine for about 0.25 items a cycle; at the 52
       cycles that a copy's read is held, that is 13 items waiting on
       reads alone, and the items behind an unfinished one wait as well.
       With 16 items the ring was full in 42% of cycles (11.5 items on
       average), and with 32 it is full in 35% (24.5 on average)
   * - abort drain
     - 64 cycles
     - an owner holds at most 8 x 4 = 32 parked reads and 8 pieces and,
       with four reply credits on a 4-cycle loop, can send a void reply
       every cycle, so 64 cycles answer all 40 even while the spine is busy
       with replies already under way. A read still parked after that is
       dropped by the next history tile start, which is safe because the
       copy engines clear their read counts at the abort
   * - crossbar queues and credits
     - 4 writes, 4 records, 4 requests and 4 replies a source
     - a credit returns 4 cycles after its message leaves the copy
       engine (port register, source queue, grant, credit at the group
       port), so 4 credits let an engine send a word or a read every
       cycle during a long copy, and an owner answer every cycle. The
       text tiles of the standard workload ask about 0.32 replies a cycle
       of each owner on average, in bursts, and with 2 reply credits
       (one reply every other cycle) the workload gave 9.07 bytes a
       cycle against 10.10 with 4 (DR-19)
   * - input FIFO
     - 3 beats
     - ``in_ready`` is registered and counts the beat that may arrive in
       its own cycle, so a beat every cycle leaves one in the FIFO and one
       on its way, and the third entry keeps ``in_ready`` high
   * - L2 beat FIFO
     - 3 beats
     - a beat is written into the FIFO in the cycle it is formed, and its
       credit returns three cycles after that (FIFO entry, pop into the
       output register, credit register), so three credits keep one beat
       a cycle
   * - scan chains
     - 16 a group, 32 at the top (160 in all)
     - about 1,000 flops a chain, which the floorplan check holds to at
       most 1,100. The group held about 13,400 flops after the wider read
       path, which 12 chains would have put at 1,113 a chain, and source
       forwarding with SYMQ_DEPTH 7 brings it to 17,129 in synthesis,
       1,071 a chain, and SYMQ_DEPTH 8 to 17,309, 1,082 a chain (run
       C5). A 17th chain would need two more group pins and
       eight more top ports; the pins freeze with 16 chains, 7% above the
       1,000

The read path sizes were chosen from a sweep on the standard workload
(bench run ``workload``, SYMQ_DEPTH 4, W = 2048 bytes). The cell counts
are from synthesis of the lane group, which met 1.111 ns at each point
that was synthesized.

.. list-table::
   :header-rows: 1

   * - reply slots
     - reads an owner
     - items
     - bytes a cycle
     - lane group cells
   * - 8
     - 2
     - 16
     - 8.06
     - 43,916
   * - 8
     - 4
     - 16
     - 8.15
     -
   * - 16
     - 2
     - 16
     - 8.32
     -
   * - 16
     - 4
     - 16
     - 8.55
     - 50,647
   * - 8
     - 2
     - 32
     - 8.40
     -
   * - 16
     - 4
     - 32
     - 9.07
     - 58,141
   * - 32
     - 8
     - 32
     - 9.23
     -
   * - 64
     - 16
     - 64
     - 9.35
     -

We took 16 slots, 4 reads an owner and 32 items. Twice as many slots and
items again bring only 0.28 more, because the reads then wait longer for
bytes that are not yet written. The remaining gap to 12 is in how fast
the dependent copies of the tile are produced, not in how many reads an
engine can hold.

Clocks, reset, modes and test
-----------------------------

There is one clock, ``clk``: 1.111 ns in mode ``func`` and 10 ns in mode
``shift``, with 30 ps setup and 8 ps hold uncertainty in both. ``rst_n``
is active low and synchronous. The top registers it once (first reset
stage), each group registers it again at its port, and pipeline
registers fan it out. The first stage holds the reset for at least three
cycles, however short the pulse on ``rst_n``, because the groups clear
their port flops two stages after the top's units and a shorter reset
would let the crossbar take a message from a group that is still running
the old stream. ``in_ready``, ``st_valid`` and ``l2_valid`` are cleared
by the first reset stage, and every ready and valid stays low until the
last stage has released, at most 8 cycles after ``rst_n`` rises.

Both levels build their clock trees with a skew bound of 50 ps. The port
budgets of each level count from the mean clock arrival at its own
registers, so the top's registers that launch into a group's inputs or
capture its outputs must be clocked within 50 ps of the mean arrival at
that group's port registers. Each level's sign-off sees only its own
registers, so this bound is read on the flat design at both corners.

The design has full scan with mux-D flops (ASAP7 SDFH, output QN, so
chains invert), swapped and stitched by the flow after the floorplan and
the first global placement. Every register bank with an enable is
clock-gated through ``dcmp_clock_gate``, whose test enable is
``scan_en``. The SRAMs are instantiated only through
``dcmp_sram_256x64``. The scan ports stand in the RTL from the first
netlist: ``scan_out`` is tied low there and ``scan_in`` is unused until
the chains are stitched.

Floorplan
---------

The lane group is a rectangle of about 2:1 with every pin on the long
edge that faces the spine (the north edge of the group as drawn). Its
core is the macro area (6 x 702 um2) plus twice the standard-cell area,
so that utilization, cell area over the core area not covered by
macros, is 50% on the base netlist. The six macros stand upright (R0 or
MY) in one row along the south edge, in three facing pairs with a pin
channel of about 12 um inside each pair: table copy A (current and
next), the history banks, and table copy B, west to east. Lanes 0 and 1
sit in front of copy A, the history unit and copy engine in front of the
banks, lanes 2 and 3 in front of copy B, and the port registers in a
band along the north edge. The outline and every pin stay fixed for the
CRC revision. With the lane group at about 60,000 cells in synthesis
(runs/first_synthesis.rst), that rule gives a core of 208.4 x 104.2 um
and a die of 210.6 x 106.4 um (run P6 in runs/README.rst), where the
first estimate of 24,000 cells gave about 145 x 73 um. Source forwarding
brings the group to 85,247 cells and 16,236 um2 of cells in synthesis,
against 59,835 cells and 12,855 um2 without it on the same synthesis
run, and the same rule gives it a die of 241.4 x 121.8 um (run F1).
With five report credits and SYMQ_DEPTH 7 the group has 88,999 cells,
and the rule gives a core of 241.920 x 120.960 um and a die of 244.08 x
123.12 um (run C4). That core and the pins of that run are the frozen
outline. With six report credits and SYMQ_DEPTH 8 the group has 87,865
cells from synthesis and is laid out in the same outline (run C5).

The top has two rows of four groups on either side of a horizontal
spine; the north row is mirrored about the x axis so that its pins face
down, and the channels between groups are at most 12 um. The refill
router, prefix-sum unit, crossbar and packer sit at the spine's centre,
the parser and table builder in its west half, and the L2 skid stage
against the east edge. Over the groups the top routes only on M7, which
runs north-south, so every east-west top wire is in the spine. The
spine's busiest cut, just west of the central units, carried about 2,900
wires; at 40% of the M2, M4 and M6 tracks that needs about 115 um.
Source forwarding adds 131 crossbar pins a group (the record network
both ways, and the wider requests and replies), so about 520 more wires
cross that cut from the four western groups and the spine needs about
135 um, at which the top routes without a router violation (run F1).
With these groups the die comes to 1,009.5 x 383.4 um (run C4), where the first
estimate was about 650 x 280 um (run T1, on the groups of 210.1 x 106.1
um before forwarding and a spine of 115 um, had a die of 872.4 x 329.4
um).

Power
~~~~~

Each group has M1 rails with M2 followpins, M5 straps across the whole
core, which cross the macros' M4 supply stripes, and M6 straps that are
its supply pins. The top has M7 straps over the groups to reach those
pins and an M8 and M9 mesh. We feed the mesh from an assumed flip-chip
bump array of 16 um pads at a 50 um pitch per rail, VDD and VSS
alternating. The VDD bumps stand on a 50 um grid that starts 25 um in
from the die's lower left corner, and the VSS grid is shifted by 25 um
in x and y, so each VSS bump sits between four VDD bumps. Only pads
that lie wholly on the die count (160 for VDD and 140 for VSS on the
1,009.5 x 383.4 um die). Sign-off takes as power sources three points on
each of the rail's M9 straps that cross a pad (``make bump-sources``).
The 3% static drop is shared as 1.0% in the group and 2.0% at the top,
since the drops add. Each SRAM macro is counted at 3 mW.

Top internal interfaces
-----------------------

The top's units meet at these signals. A tile's sequence number
(``seq``, 2 bits) counts tiles modulo 4 in stream order from reset.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``wf_count[3:0]``, ``wf_words[255:0]``, ``wf_seq[1:0]``
     - parser, router
     - 0 to 8 words at the head of the word FIFO, oldest in slot 0, all
       of tile ``wf_seq``; the parser never shows words of two tiles at
       once
   * - ``wf_pop[3:0]``
     - router, parser
     - words taken from the head in this cycle
   * - ``wf_closed``
     - parser, router
     - in the cycle before, a block header waited at the parser's head
       with the word FIFO empty and ``hb_held`` high. The router answers
       with no-word the requests that find no word at the head
   * - ``hb_held``
     - builder, parser
     - the builder holds a code set not yet taken, a decoded header
       waiting for it and a full header buffer, so it takes no header
       before ``set_taken``
   * - ``cfg_valid``, ``cfg_seq``, ``cfg_tile_id``, ``cfg_size``,
       ``cfg_words``, ``cfg_base``, ``cfg_policy``
     - parser, tile control
     - the next tile configuration; ``cfg_ready`` takes it
   * - ``drop_valid``, ``drop_seq``
     - tile control, parser and builder
     - tile ``drop_seq`` was aborted: the parser drops its remaining
       words and the builder its remaining headers and code sets
   * - ``halt``
     - tile control, parser
     - the halt policy has stopped the block: ``in_ready`` stays low
   * - ``set_valid``, ``set_seq``, ``set_final``, ``set_error[3:0]``
     - builder, tile control
     - the next code set is complete (``set_error`` 0) or was found bad
       (``set_error`` is its error code); the builder writes nothing
       more until ``set_taken``
   * - ``set_taken``
     - tile control, builder
     - the set was swapped in, or its error reported; the old current
       macro and registers are now the next ones
   * - ``bw_valid``, ``bw_op``, ``bw_addr``, ``bw_data``
     - builder, tile control
     - a table word or register write for ``tw_``; ``bw_ready`` takes
       it, and tile control's own commands go first
   * - ``pk_start``, ``pk_base``, ``pk_size``, ``pk_parity``
     - tile control, packer
     - pulse: a tile's output starts at ``pk_base``, ``ht_ptr`` returns
       to zero and ``ht_parity`` takes ``pk_parity``
   * - ``pk_taken``
     - packer, tile control
     - pulse: the tile's last beat has been formed
   * - ``pk_done``, ``pk_bytes``
     - packer, tile control
     - pulse, once a tile: the last beat formed for the tile has
       transferred on ``l2_``, and ``pk_bytes`` holds the strobed bytes
       transferred for it
   * - ``pk_abort``
     - tile control, packer
     - pulse: the packer drops the tile's waiting words, ignores
       ``ht_out`` until the next ``pk_start`` and gives the tile's own
       ``pk_done`` once the beats already formed have transferred, also
       while the end of an earlier aborted tile is still waiting (up to
       four ends are kept)

The router, prefix-sum unit and tile control share one module boundary
each, with the frontier's events passed from router and prefix-sum unit
to tile control through these signals.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``rb_valid``, ``rb_first``, ``rb_final``, ``rb_mask[31:0]``
     - router, prefix-sum unit
     - pulse: a round is complete; it is the first round of its tile, or
       the one that holds the tile's final end-of-block; ``rb_mask`` has
       the lanes that took part (up to an error lane)
   * - ``rb_len[287:0]``, ``rb_dist[479:0]``, ``rb_err[63:0]``
     - router, prefix-sum unit
     - the reports of the round, lane by lane, valid in the cycle of
       ``rb_valid``
   * - ``tc_deal_start``, ``tc_deal_seq[1:0]``, ``tc_deal_words[15:0]``
     - tile control, router
     - pulse: deal the initial words of tile ``tc_deal_seq``, whose word
       count is ``tc_deal_words``
   * - ``tc_final_block``
     - tile control, router
     - the block swapped in last is its tile's final block
   * - ``tc_stop``
     - tile control, router
     - the frontier passes nothing more
   * - ``tc_flush``
     - tile control, router and prefix-sum unit
     - the 64-cycle drain after an abort: report FIFOs, batches and the
       prefix-sum pipeline are cleared
   * - ``tc_size[15:0]``
     - tile control, prefix-sum unit
     - size of the tile on the lane side
   * - ``rt_block_end``, ``rt_tile_end``
     - router, tile control
     - pulse: the frontier has passed the block's last end-of-block, and
       that block was the tile's final one
   * - ``rt_closing``
     - router, tile control
     - high from the tile's final end-of-block until every request of the
       tile has been dealt. Tile control holds the next lane tile start
       while it is high
   * - ``ps_err_valid``, ``ps_err_code[3:0]``
     - prefix-sum unit, tile control
     - pulse: the tile's first error in (round, lane) order, with its
       code (1 to 5)
   * - ``ps_busy``
     - prefix-sum unit, tile control
     - a round is still in the prefix-sum pipeline, so its verdict is
       still to come

An abort that arrives after the tile's ``pk_taken`` changes nothing on
the L2 side, since the tile's last beat already carries its ``pk_done``.
Tile control may send the next ``pk_start`` as soon as ``pk_taken`` has
pulsed, and the beats of both tiles then share the L2 FIFO in order.

Lane group internal interfaces
------------------------------

Inside the group, the copy engine reads the four symbol queues through
these signals (lane i at the fields' slice i).

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``symq_valid[3:0]``
     - lane decoders, copy engine
     - the queue's head entry is valid
   * - ``symq_kind[7:0]`` (2 a lane)
     - lane decoders, copy engine
     - 0 literal, 1 pair, 2 end-of-block
   * - ``symq_byte[31:0]`` (8)
     - lane decoders, copy engine
     - the literal's byte
   * - ``symq_len[35:0]`` (9)
     - lane decoders, copy engine
     - output bytes: 1 literal, 3 to 258 pair, 0 end-of-block
   * - ``symq_dist[59:0]`` (15)
     - lane decoders, copy engine
     - distance minus one of a pair
   * - ``symq_pop[3:0]``
     - copy engine, lane decoders
     - the head entry is taken in this cycle

The copy engine takes the registered ``ro_`` fields, and both it and
the history unit take the decoded history tile start (last byte index
and parity) and abort from the registered ``tw_`` command. Each of the
group's lanes takes the symbols of a round from its own queue only when
its bit in ``ro_mask`` is set, in lane order, and lane i's symbol starts
at ``ro_base`` plus the lengths of the round's symbols of the
participating lanes below i.

Group number
~~~~~~~~~~~~

All eight groups are the same hardened block, so a group learns its
number from the input ``ht_owner[2:0]``, tied at the top and registered
at the port. The history unit needs it to know which tile words it owns.
