Varkaus-DCMP design review
==========================

The architecture plan was reviewed before any design work, against the
requirements alone, by working concrete cases through it. Each finding
below keeps its number. The fix column says what the specification now
does, and the last column names the test or run that covers it and
whether that has run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Group 5 reads bytes that lane 16 (group 4) has not written yet.
       The read waits at the head of owner 0's only read queue, and
       group 4's own read of a long-retired word queues behind it, so
       group 4 can never write the bytes and the tile deadlocks.
     - Each owner keeps one read queue per requesting group and serves
       any queue head that it can answer. A reader holds a credit per
       outstanding read and reserves the reply's slot before it asks.
     - Bench run ``history`` (a 258-byte copy in group 4 ahead of short
       copies of group 5 into its output, and reads of retired words to
       the same owner); run ``backpressure``.
   * - DR-2
     - serious
     - A word run ends 7 words into a beat before a block header. With
       only a length in beats, the pad word is dealt to the next request
       and every later lane stream is off by one word.
     - Word-run headers carry an exact word count, and pad words are
       skipped.
     - Bench run ``tiles``: word runs ending at every residue 0 to 7
       before a header.
   * - DR-3
     - serious
     - Tile t is still retiring under L2 backpressure when tile t+1's
       copy writes word 8, which shares a window slot with a word of
       tile t; a read is then answered with tile t's data.
     - Copy engines write tile t+1 only after tile t has fully retired.
       Every crossbar message and the retire pointer carry the tile
       parity, which owners check.
     - Bench run ``tiles`` with ``l2_ready`` held low across each tile
       boundary.
   * - DR-4
     - serious
     - A flat texture region of 8 literals and copies of distance 8 and
       length 258 needs a crossbar round trip per destination word,
       about 1.3 bytes a cycle, and stalls the window for every group.
     - A copy longer than its distance, with a distance of at most 64
       bytes, reads its first D bytes once and repeats them from a
       64-byte buffer in the copy engine.
     - Bench run ``history`` (distances 1, 7, 8, 9, 63, 64 and 65) and
       the throughput figure of run ``workload``.
   * - DR-5
     - serious
     - Lane 31 finishes round r last with one request while lanes 0 to
       30 hold ten; ranked eleventh, its word is dealt in a second batch
       and lands in cycle 7.
     - The router deals along a frontier in (round, lane) order as soon
       as every earlier report has arrived, so the report that moves the
       frontier heads the next deal.
     - An assertion in the refill router, active in every bench run,
       that each request not behind a burst of more than eight is dealt
       within two cycles of its last report's arrival. The bench sees
       only the ports, so it cannot print the latency itself.
   * - DR-6
     - minor
     - Tile t+1's first table is built only after tile t's last swap,
       so every tile starts with several hundred idle cycles.
     - Blocks are numbered across tiles, so the next tile's
       configuration and first header follow the round in which the
       current tile's second-to-last block ends.
     - Throughput of run ``workload`` over eight tiles.
   * - DR-7
     - serious
     - A tile whose last word-run beat is missing, or whose code set has
       no end-of-block code, leaves lanes waiting for words that never
       come, and no status is sent. The last valid tile of a job hangs
       the same way.
     - The tile configuration carries the compressed word count.
       Requests past it, or past a truncated tile, get the no-word code,
       and a lane that needs missing bits reports "input ended". The
       table builder rejects code sets without an end-of-block code,
       with too many codes or with a repeat overrun.
     - Bench runs ``errors_halt`` and ``errors_drop`` (truncated tile,
       no symbol 256, HLIT and HDIST out of range, repeat overrun, a
       last tile with nothing after it).
   * - DR-8
     - serious
     - Under the drop policy a copy with a distance before the tile
       start writes nothing, and another lane's read of those bytes is
       parked forever; clearing the groups at once lets late messages of
       the old tile land in the new tile's window.
     - Abort sequence: abort on ``tw_``, parked reads answered void,
       windows and copy engines cleared, lanes stopped, a 64-cycle
       drain, then the next tile. Messages carry the tile parity.
     - Bench run ``errors_drop``: every error under the drop policy
       followed by a good tile that must come out exact.
   * - DR-9
     - serious
     - With K = 4 a lane is dealt three words past its final
       end-of-block. A CRC over every dealt word also covers the check
       word and the prefetch, so a correct container fails.
     - The CRC covers words 2 up to the word holding the last bit of
       the final end-of-block, and is compared there. The group holds
       its tile-done on ``er_`` until its four compares are in. The base
       revision already carries the final-block flag and the no-word
       code.
     - CRC revision bench cases (generated, ``crc_*``); the CRC revision
       itself is not built yet.
   * - DR-10
     - serious
     - A last tile of 1,697 bytes leaves word 212 with one valid byte,
       so it never retires and beat 53 and the status never leave.
     - Every group gets the tile's last byte index at the history tile
       start, owners count bytes past it as valid, and the packer ends
       on the beat that holds it, with the strobes marking the real
       bytes.
     - Bench run ``tiles`` with tiles of 1, 7, 8, 9, 33, 1,697 and
       32,768 bytes.
   * - DR-11
     - serious
     - The router's report FIFOs as deep as the symbol queues bring the
       top to about 11,000 flops, and raising SYMQ_DEPTH to size the
       group pushes the top further past its estimate.
     - Report FIFOs are four deep with credits, so SYMQ_DEPTH sizes only
       the group. Both levels are counted at the first synthesis.
     - Cell counts per level and unit in the run records.
   * - DR-12
     - serious
     - With M5 straps only over the macros, most standard-cell rails
       meet no via to the M6 straps; rotated history banks put their M4
       stripes parallel to M5.
     - M2 followpins, M5 straps across the whole core, M6 straps as the
       group's supply pins, and every macro upright.
     - Supply check at the floorplan stage of the flow and the early
       sign-off of the placed group.
   * - DR-13
     - minor
     - The spine's busiest cut carries about 2,900 wires, not 2,000; at
       80 um that is 58% of the tracks before the central logic routes.
     - Spine height derived from the full port list, about 115 um, and
       a die of about 650 x 280 um.
     - Global route of the top, runs T1 at 115 um and F1 at 135 um
       (runs/top_route.rst): the overflow lies at the central units,
       no gcell edge is short of tracks, and the router ends with no
       violation.
   * - DR-14
     - minor
     - Counting macros in utilization, 8% more logic moves 50% only to
       about 52%, not the required 54%.
     - Utilization is standard-cell area over the core area not covered
       by macros, and the outline is derived with that reading.
     - The floorplan check prints this utilization for each placed
       group.
   * - DR-15
     - minor
     - If ``in_ready`` falls only when the pipelined reset reaches the
       parser, a beat can be accepted in the first cycles of a reset.
     - ``in_ready``, ``st_valid`` and ``l2_valid`` are cleared at the
       first edge that samples reset low.
     - Bench run ``reset``: reset in mid-traffic, a beat offered in the
       first cycle of reset and in the first cycle after it.
   * - DR-16
     - serious
     - The copy engine takes its symbols strictly in order and blocks on
       a read parked at an owner, waiting for bytes that another group
       has not written yet, while the literals and copies behind it
       could go ahead. The standard workload reaches 3.4 output bytes a
       cycle.
     - Up to 16 items in flight in each copy engine, reads still issued
       in symbol order into reserved slots, and each copy's words formed
       as soon as its own source words are back. One cycle less in each
       crossbar network, in the owner's answer and reply, and in the
       engine's reply and write paths.
     - The figure of bench run ``workload``: 7.35 bytes a cycle, still
       short of 12.
   * - DR-17
     - serious
     - With W = 512 bytes the standard workload runs at 7.35 bytes a
       cycle. Producers stall at the window while the oldest bytes of
       the tile are still in flight, in writes on their way to the
       owner or in copies being formed.
     - The window size is a parameter of the history unit and the copy
       engine (``WINDOW_SLOTS``, slots an owner), set to 32 slots for a
       window of 2048 bytes. The retire lead stays at 16 words.
     - The figure of bench run ``workload``: 8.23 bytes a cycle, still
       short of 12. With no window at all it is 8.41, so the window is
       no longer the main limit. The item ring is full in about 60% of
       cycles, and in about half of all cycles the issuer waits for a free
       reply slot or for an owner that already holds two of its reads.
   * - DR-18
     - serious
     - With 8 reply slots, 2 reads an owner and 16 items, the standard
       workload runs at 8.06 bytes a cycle (SYMQ_DEPTH 4). Reads park at
       their owners for about 25 cycles until other groups write the
       bytes, so a slot is held for 31 cycles on average. The issuer
       waits for the next ring slot in 20% of cycles and for an owner in
       24%, and the item ring is full in 42%.
     - The reply tag at the lane group port is 4 bits wide, for 16
       reply slots a copy engine. An engine may have 4 reads at each
       owner, and each owner queue holds 4 entries a requesting group.
       The item ring holds 32 items. Reads are still issued in symbol
       order into slots reserved first.
     - The figure of bench run ``workload``: 9.07 bytes a cycle, still
       short of 12, with the other seven bench runs passing. The lane
       group grows from 43,916 to 58,141 cells in synthesis and meets
       1.111 ns with 2 ps to spare. With 64 slots and 64 items the figure
       is only 9.35, so the read path is no longer the main limit.
   * - DR-19
     - serious
     - Chains of copies whose source is still being formed by another
       group's unfinished copy (second review of the plan). Each link
       costs about 8 cycles: the owner's answer, the crossbar to the
       reader, the word stage and the write back to the next owner. On
       the standard workload 6,080 of 19,537 copies are chained, they
       write 33% of the output, and in 38% of cycles the next L2 beat
       waits for such a byte. The owners' two reply credits also cap
       each owner at one reply every other cycle.
     - Four reply credits and reply queues of four in the crossbar
       (10.10 bytes a cycle). Source forwarding, in which an owner
       answers a read of bytes still missing with the distance of the
       copy that will write them and the reader asks that copy's own
       source, gives 12.30 in the cycle model together with the four
       credits. It is not built yet; its form and costs are in the run
       record on copy chains.
     - The figure of bench run ``workload``: 10.10 bytes a cycle with
       four reply credits, still short of 12. The cycle model
       (``model/throughput.py``) gives 9.07 for the old RTL, as the
       bench did, and 10.08 with four credits.
   * - DR-20
     - minor
     - Errors and aborts carry no tile, and messages can still be in
       flight when an abort clears the windows, so one bad tile could
       spoil its neighbour; a read far ahead of the retire pointer could
       find an older word in its slot; a status could precede the
       tile's last L2 beat (second review of the plan, cases 1 to 4).
       The plan already prevented all four, but did not say so in every
       place.
     - The specification now states that the abort applies to the tile
       of the last history tile start and is sent only once the history
       side holds the failing tile, that a read in the abort's cycle
       counts as parked, that the window answers only within 32 of the
       owner's words of its next retire, that a failed tile's status
       waits for its last formed beat and the drain, and derives the
       64-cycle drain.
     - Bench run ``neighbours`` (a failing tile after every good one,
       with ``l2_ready`` held low at tile ends), the check in every run
       that no beat follows its tile's status, and the ``abort`` and
       ``far_read`` scenes of the history owner unit testbench; all pass
       on the RTL, and each failed on a copy of the RTL with the rule
       taken out.
   * - DR-21
     - serious
     - The rest of DR-19: with four reply credits the standard workload
       still runs at 10.10 bytes a cycle, because a chained copy waits a
       whole round trip for each link.
     - Source forwarding: copy engines send a forward record of each
       destination word of a copy within 512 bytes to its owner, owners
       answer a read of missing bytes that one record covers with a
       redirect, and the reader fetches those bytes from the earlier
       address as pieces, which never wait in a read queue. The change
       was reviewed again on the plan alone; DR-22 and DR-23 are its
       findings.
     - The figure of bench run ``workload``: 12.29 bytes a cycle, with
       every other run passing. The cycle model gives 12.21 for the same
       rules.
   * - DR-22
     - serious
     - Forwarding grows the lane group from 59,835 to 85,247 cells in
       synthesis (16,650 registers). The group outline, the die and the
       total against the estimate of 227,000 cells were not derived
       again, and the plan's "a fifth more area" mixed macro and cell
       area.
     - The outline follows from the utilization rule of DR-14 on the
       new netlist, and the die from the outline, the channels and a
       spine of 135 um. The size miss of both levels is listed as open.
     - Layout of both levels on the forwarding RTL, run F1 (see the run
       table).
   * - DR-23
     - minor
     - The forwarding text left out state that a tile boundary must
       clear (piece queues at the history tile start, a record of tile t
       still queued at the next tile, which would go out with tile t+2 of
       the same parity), did not say which words a record may land on, gave
       a piece's wait as a cycle or two where the round-robin over 16
       heads allows 16, and sized the item ring at 16 in one place. The
       distance fields are 15 bits where no record distance exceeds 321.
     - The specification now states every one of these as the RTL
       already does it. The distance fields stay at 15 bits (20
       pins a group more than needed), since narrowing them would mean a
       new layout and sign-off of both levels for a few bits; the pins
       freeze with them.
     - Reading of the RTL against each case; the history owner unit
       testbench and the bench runs pass.
