Varkaus-DCMP interface
======================

This is what is seen at the ports of both levels, fully enough to verify
the design from. The block has no software-visible registers: all
configuration arrives in-band on the input stream (Varkaus-DCMP
specification, Stream format). Bit 0 is the least significant bit of
every field, and a byte j of a 256-bit bus is bits 8j+7 to 8j.

Top ports (``dcmp``)
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - compressed beat offered
   * - ``in_ready``
     - out
     - 1
     - west
     - beat accepted when ``in_valid`` and ``in_ready`` are high at an edge
   * - ``in_data``
     - in
     - 256
     - west
     - stream beat
   * - ``st_valid``
     - out
     - 1
     - west
     - tile status offered, held with ``st_data`` until accepted
   * - ``st_ready``
     - in
     - 1
     - west
     - status accepted
   * - ``st_data``
     - out
     - 36
     - west
     - bits 15:0 tile id, 19:16 error code, 35:20 bytes written
   * - ``l2_valid``
     - out
     - 1
     - east
     - output beat offered, held with its fields until accepted
   * - ``l2_ready``
     - in
     - 1
     - east
     - output beat accepted
   * - ``l2_addr``
     - out
     - 43 (47:5)
     - east
     - beat address, destination base plus beat index
   * - ``l2_strb``
     - out
     - 32
     - east
     - byte strobes, low only for bytes past the tile's end
   * - ``l2_data``
     - out
     - 256
     - east
     - 32 bytes of the tile, byte j is tile byte 32b+j
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, low in mode ``func``
   * - ``scan_in``
     - in
     - 160
     - west
     - chain inputs; chains 16g to 16g+15 run through ``u_group<g>``,
       chains 128 to 159 through the top's own flops
   * - ``scan_out``
     - out
     - 160
     - west
     - chain outputs, inverted or not by the chain's flops

All ports of the top are timed against ``clk``. The budgets in mode
``func`` are the specification's: 500 ps input and output delay on
``in_``, 555 ps on ``st_``, 720 ps on ``l2_``. ``rst_n`` and ``scan_en``
arrive 300 ps into the cycle in ``func``. The chain ports ``scan_in``
and ``scan_out`` carry no data in ``func``, so they are timed there with
100 ps of outside delay; in ``shift`` every port has 2 ns of input and output
delay at 10 ns.

Input stream
~~~~~~~~~~~~

A beat transfers at every edge at which ``in_valid`` and ``in_ready``
are both high. ``in_valid`` may fall, and ``in_data`` change, before the
beat has transferred. ``in_ready`` does not depend on ``in_valid`` in
the same cycle. The design can hold ``in_ready`` low for any number of
cycles, for example while the table builder's header buffer is full or
the word FIFO has no room.

Output stream
~~~~~~~~~~~~~

Every tile is written as its beats 0, 1, 2, ... in order, at
``l2_addr`` = destination base + beat index, and the tiles in stream
order. A tile of S bytes has ceil(S/32) beats. Every beat has all 32
strobes high except the last beat of a tile, whose strobes are high for
bytes below S only; the bytes with strobe low are driven as zero. Once
``l2_valid`` is high it stays high, with the same address, strobes and
data, until ``l2_ready`` is high at an edge. ``l2_ready`` drives only
the skid stage at the east edge, and may be low for any number of
cycles.

For a tile that stops with an error, the beats written are a prefix,
possibly empty, of the beats that the correct tile would have. Each of
those beats is complete (all strobes high) and correct, except that a
tile whose error is found after its last beat was formed is written
whole, its last beat strobed as for a good tile. The beats written hold
only output of the rounds before the round of the tile's first error.
Which prefix is written depends on timing and is free.

Status
~~~~~~

Every tile gives exactly one status, in tile order. The status of a
tile is offered after its last beat has transferred on ``l2_``, and
that of a tile that wrote no beat after the last beat of the tile before
it. The bytes-written field is the tile size for a good tile, and the bytes
written (strobes high) for a tile that stopped with an error. The error
code is that of the tile's first error in (round, lane) order
(specification, Errors and policies). ``st_valid`` stays high with the
same data until ``st_ready`` is high at an edge; while a status waits,
later tiles can keep decoding, but no later status overtakes it.

Under the halt policy the failing tile's status is the last one until
reset. After it, no beat is written, no status is offered, and
``in_ready`` stays low.

Reset
~~~~~

``rst_n`` is sampled at every edge. Call the first edge that samples it
low R0, and the first edge after that which samples it high R1.

.. list-table::
   :header-rows: 1

   * - when
     - what is seen
   * - at R0
     - a transfer on ``in_``, ``st_`` or ``l2_`` still completes; a beat
       accepted at R0 is discarded, and a status or L2 beat that
       transfers at R0 belongs to the stream abandoned by the reset
   * - from R0 until R1
     - ``in_ready``, ``st_valid`` and ``l2_valid`` are low
   * - after R1
     - the three stay low for at least one and at most eight cycles,
       then ``in_ready`` rises and the design expects the first header
       beat of a new stream
   * - any time
     - nothing of the stream before the reset is written or reported
       after R0

A beat offered in the first cycle after R1 waits until ``in_ready``
rises and is then taken as the first beat of the new stream.

Lane group ports (``lane_group``)
---------------------------------

Every port of the lane group except ``clk`` and ``scan_en`` goes
straight to or from a flop inside the group, so every path across the
group edge has a whole cycle less the group's own budget. Every port is
on the group's north edge. Multi-lane fields are packed lane by lane:
lane i of the group (global lane 4g+i) uses bits i*w+w-1 down to i*w of a
field of width w per lane.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset pipeline, registered again at the port
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the group's 16 chains
   * - ``rf_word``
     - in
     - 256
     - the eight words dealt in this cycle, word s at bits 32s+31:32s
   * - ``rf_sel``
     - in
     - 32 (8 a lane)
     - bits 3:0 first and 7:4 second select of the lane: 0 nothing,
       1 to 8 rf_word slot (code-1), 15 no-word
   * - ``rr_valid``
     - out
     - 4
     - a report of the lane leaves in this cycle
   * - ``rr_len``
     - out
     - 36 (9)
     - output bytes of the symbol: 1 literal, 3 to 258 pair, 0
       end-of-block or error
   * - ``rr_dist``
     - out
     - 60 (15)
     - distance minus one for a pair, else 0
   * - ``rr_refill``
     - out
     - 8 (2)
     - words asked for in this round, 0 to 2
   * - ``rr_eob``
     - out
     - 4
     - the report is the lane's end-of-block
   * - ``rr_err``
     - out
     - 8 (2)
     - 0 none, 1 unused code, 2 input ended; the lane then stops
   * - ``ro_valid``
     - in
     - 1
     - a round offset for this group arrives
   * - ``ro_first``
     - in
     - 1
     - the round is the first of its tile
   * - ``ro_mask``
     - in
     - 4
     - lanes of the group that take part in the round (never zero)
   * - ``ro_base``
     - in
     - 16
     - tile offset of the round's first participating lane of the group
   * - ``ro_credit``
     - in
     - 4
     - one report credit returned to the lane
   * - ``tw_valid``
     - in
     - 1
     - a table or control command arrives
   * - ``tw_op``
     - in
     - 3
     - command, see below
   * - ``tw_addr``
     - in
     - 8
     - command address
   * - ``tw_data``
     - in
     - 64
     - command data
   * - ``hw_out_valid``, ``hw_out_word``, ``hw_out_mask``,
       ``hw_out_data``, ``hw_out_parity``
     - out
     - 1, 12, 8, 64, 1
     - history write to the owner of the tile word ``hw_out_word``
   * - ``hw_out_credit``
     - in
     - 1
     - one write credit returned by the crossbar
   * - ``hw_in_valid``, ``hw_in_word``, ``hw_in_mask``, ``hw_in_data``,
       ``hw_in_parity``
     - in
     - 1, 12, 8, 64, 1
     - history write to a word that this group owns
   * - ``hw_rec_out_valid``, ``hw_rec_out_word``, ``hw_rec_out_mask``,
       ``hw_rec_out_distance``, ``hw_rec_out_parity``
     - out
     - 1, 12, 8, 15, 1
     - forward record to the owner of the tile word ``hw_rec_out_word``
   * - ``hw_rec_out_credit``
     - in
     - 1
     - one record credit returned by the crossbar
   * - ``hw_rec_in_valid``, ``hw_rec_in_word``, ``hw_rec_in_mask``,
       ``hw_rec_in_distance``, ``hw_rec_in_parity``
     - in
     - 1, 12, 8, 15, 1
     - forward record for a word that this group owns
   * - ``hr_req_out_valid``, ``hr_req_out_word``, ``hr_req_out_mask``,
       ``hr_req_out_tag``, ``hr_req_out_piece``, ``hr_req_out_parity``
     - out
     - 1, 12, 8, 5, 1, 1
     - read request for the bytes in the mask of a tile word
   * - ``hr_req_out_credit``
     - in
     - 1
     - one read-request credit returned by the crossbar
   * - ``hr_req_in_valid``, ``hr_req_in_word``, ``hr_req_in_mask``,
       ``hr_req_in_source``, ``hr_req_in_tag``, ``hr_req_in_piece``,
       ``hr_req_in_parity``
     - in
     - 1, 12, 8, 3, 5, 1, 1
     - read request to this owner from group ``hr_req_in_source``
   * - ``hr_rep_out_valid``, ``hr_rep_out_dest``, ``hr_rep_out_tag``,
       ``hr_rep_out_void``, ``hr_rep_out_parity``, ``hr_rep_out_data``,
       ``hr_rep_out_piece``, ``hr_rep_out_redirect``,
       ``hr_rep_out_distance``, ``hr_rep_out_moved``
     - out
     - 1, 3, 5, 1, 1, 64, 1, 1, 15, 8
     - read reply to group ``hr_rep_out_dest``
   * - ``hr_rep_out_credit``
     - in
     - 1
     - one reply credit returned by the crossbar
   * - ``hr_rep_in_valid``, ``hr_rep_in_tag``, ``hr_rep_in_void``,
       ``hr_rep_in_parity``, ``hr_rep_in_data``, ``hr_rep_in_piece``,
       ``hr_rep_in_redirect``, ``hr_rep_in_distance``, ``hr_rep_in_moved``
     - in
     - 1, 5, 1, 1, 64, 1, 1, 15, 8
     - read reply to this group's copy engine
   * - ``ht_out_valid``, ``ht_out_data``
     - out
     - 1, 64
     - the group's next word of the tile, retired, to the packer
   * - ``ht_ptr``, ``ht_parity``
     - in
     - 13, 1
     - retire pointer (words of the tile taken by the packer) and its
       tile parity; the pointer returns to zero with the new tile's
       parity one cycle after the history tile start on ``tw_``
   * - ``ht_owner``
     - in
     - 3
     - the group's number g, tied at the top; the group owns tile words
       w with w mod 8 = g
   * - ``er_done``
     - out
     - 1
     - pulse: all four lanes have passed the tile's final end-of-block
   * - ``er_fail``
     - out
     - 1
     - with ``er_done``: a lane's own tile check failed (CRC revision;
       low in the base)

Forwarding messages
~~~~~~~~~~~~~~~~~~~

A forward record says that the bytes of ``hw_rec_out_mask`` in the word
are copies of the bytes ``hw_rec_out_distance`` bytes earlier in the
tile. The requester's tag is {entry, slot}: a first read (``piece`` low)
has entry 0 and names its reply slot, and a piece names the slot and
its reissue entry. The reply returns the request's tag and ``piece``
bit, and its kind is given by ``void`` and ``redirect``.

.. list-table::
   :header-rows: 1

   * - ``void``
     - ``redirect``
     - reply
   * - 0
     - 0
     - the bytes of the request's mask are in ``data``
   * - 0
     - 1
     - redirect: the bytes of ``moved`` lie ``distance`` bytes earlier in
       the tile, and the other bytes of the request's mask are in
       ``data``
   * - 1
     - 0
     - void: the read belongs to an aborted tile or the other parity
   * - 1
     - 1
     - miss, for a piece only: some bytes are not written and no record
       covers them all

Bytes outside the mask, or in ``moved``, carry no meaning, and so do
``distance`` and ``moved`` in a reply that is not a redirect.

Table and control commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tw_`` is one broadcast bus: every group sees the same command in the
same cycle, and it applies to both table copies of the group.

.. list-table::
   :header-rows: 1

   * - ``tw_op``
     - command
     - fields
   * - 0
     - table word write to the next macro
     - ``tw_addr`` word address, ``tw_data`` four entries
   * - 1
     - register write to the next code set
     - ``tw_addr[4]`` alphabet (0 literal/length, 1 distance),
       ``tw_addr[3:0]`` length L from 1 to 15, ``tw_data[15:0]`` limit,
       ``tw_data[25:16]`` base
   * - 2
     - swap current and next
     - ``tw_data[0]`` the new current block is its tile's final block
   * - 3
     - lane tile start
     - lanes clear their bit buffers and wait for the swap and the
       tile's initial words, and symbol queues keep their entries. Every
       word and no-word dealt for the previous tile reaches the group
       before this command.
   * - 4
     - history tile start
     - ``tw_data[14:0]`` last byte index (size minus one),
       ``tw_data[15]`` tile parity
   * - 5
     - abort
     - lanes, symbol queues, the copy engine and the window are cleared
       and ignore everything until the next lane or history tile start;
       report credits return to six
   * - 6, 7
     - none
     -

A table entry is 16 bits and entry p of a word is at bits 16p+15:16p.
Entry index i of the literal/length alphabet is in word i/4, and of the
distance alphabet in word 128+i/4, at position i mod 4.

.. list-table:: Table entry
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - symbol
   * - 12:9
     - extra bits that follow the code
   * - 14:13
     - kind: 0 literal or distance, 1 length, 2 end-of-block, 3 unused
       code
   * - 15
     - zero

The code set is canonical. With count[L] codes of length L and the
first code of each length computed as in Deflate, the registers are
limit[L] = (first[L] + count[L]) << (15-L) and base[L] = (the number of
codes shorter than L) - first[L], modulo 1024. A lane forms the window
w, the next 15 stream bits with the first bit as bit 14, chooses the
shortest L with w < limit[L] (none: unused code), and reads entry index
((w >> (15-L)) + base[L]) mod 1024. Codes of a length are indexed in
increasing symbol order.

Group timing
~~~~~~~~~~~~

Inputs arrive 400 ps into the cycle and outputs must leave the group by
400 ps before the next edge in ``func``; the group owns the remaining
711 ps of each crossing path. Minimum input delay is 20 ps. The spine
registers on the top's side of each port absorb the wire.

The crossbar inputs are the exception: the messages on ``hw_in_``,
``hw_rec_in_``, ``hr_req_in_`` and ``hr_rep_in_`` and the credits
``hw_out_credit``, ``hw_rec_out_credit``, ``hr_req_out_credit`` and
``hr_rep_out_credit``. The crossbar drives them
without an output register, so
they reach the group pins late in the cycle, up to about 950 ps after the
edge at placement, well past the 400 ps budget. The group still meets
them because each of these ports goes straight to a flop, with no gate in
between, and the rest of the cycle covers the pin-to-flop wire and the
setup time. Any logic added between these pins and their flops would
break this.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes on one table macro
     - never in one cycle: the first lane of a copy reads on even
       cycles, the second on odd cycles
   * - table write while lanes read
     - writes go only to the next macro and registers, which no lane
       reads
   * - swap while lanes read
     - cannot happen: the swap is sent only after every lane has
       reported its end-of-block, and a lane does no lookup between its
       end-of-block and the swap
   * - retire and read on one bank in one cycle
     - the retire write goes first, and the read is answered a cycle
       later
   * - two producers on one window slot
     - cannot happen: a producer stalls rather than write a word at or
       past the retire pointer plus 256 (the 2048-byte window, 32 slots
       an owner), and two producers never write the same byte, because
       every byte of a tile has one producing symbol
   * - two writes to different bytes of one word
     - both are merged; their order is free
   * - write and read of one slot in one cycle
     - the read sees the bytes as they were before the write
   * - read of bytes not yet written
     - if one forward record of the word covers every missing byte, the
       read is answered with a redirect; otherwise a first read waits at
       the head of its queue, and the owner answers any other head
       meanwhile, round-robin among those it can answer, while a piece
       is answered with a miss
   * - a third forward record for one word
     - it replaces the older of the two that the owner keeps
   * - forward record for a word outside the window
     - the record is dropped
   * - two sources to one crossbar destination
     - one message a cycle per destination and network, round-robin
       among sources; messages from one source arrive in order
   * - write, record or read of the other tile parity
     - the write and the record are dropped and the read answered void
   * - two lanes' requests in one deal cycle
     - served in (round, lane) order; slots are filled from slot 0 up
   * - reset against a transfer
     - see Reset above
