Copy chains and source forwarding
=================================

The standard workload stands at 9.07 bytes a cycle against the 12 asked
for. A review case put the gap on chains of short copies: a copy that
reads bytes which an earlier, unfinished copy in another group is still
forming waits for that copy's whole round trip, so each link of a chain
costs a fixed latency however many lanes run. We built a cycle model of
the lanes and the history path (model/throughput.py) to measure the
chains on the workload and to try remedies before any RTL is written.

The model
---------

The model steps the top one cycle at a time. It takes the workload's
symbols from the reference model and follows the RTL of 2c095da (the
history path has not changed since) register by register: lane lookups,
symbol queues and report credits, the refill frontier and the round
offsets, and in every group the copy engine's front, ring of 32 items,
in-order issuer with 16 reply slots and 4 reads an owner, picker, word
stage and write combining, the history unit's read queues, answers and
retire, the three crossbar networks with their credits, and the packer
and L2 stage with the workload's ``l2_ready`` pattern. The parser and the
first table build are one fixed delay, read off the RTL run (first round
offsets at the copy engines in cycle 619).

On the RTL's sizes the model gives 25,179 cycles, 9.07 bytes a cycle. A
run of the bench's workload test in the simulator, with a probe module
around the bench that logged the history path (not kept), gave 9.07 as
well. Tile by tile the two agree within 1% for every tile but the short
last one, the model issues the same 31,740 reads, and a read is held
43.0 cycles from issue to reply in the model and 42.7 in the RTL.

.. list-table:: Cycles a tile, from the start of its history side (tile 0 from reset) to the next tile's
   :header-rows: 1

   * - tile
     - content
     - RTL
     - model
   * - 0
     - texture
     - 3,291
     - 3,309
   * - 1
     - texture
     - 3,104
     - 3,111
   * - 2
     - texture
     - 3,034
     - 3,036
   * - 3
     - mesh
     - 4,457
     - 4,469
   * - 4
     - mesh
     - 4,438
     - 4,408
   * - 5
     - text
     - 3,121
     - 3,091
   * - 6
     - text
     - 3,435
     - 3,450
   * - 7
     - text
     - 295
     - 305

The review's latency holds in both. A parked read whose bytes arrive at
its owner in cycle V reaches its group in V+4, and the word formed from
it is counted at the next owner in V+8, so a chain moves 8 cycles a link.
Note that the plan's read round-trip table has the owner count such a
write one cycle earlier than the RTL does.

Chains on the workload
----------------------

We call a copy chained when, as its first read leaves, some of its source
bytes are still to come from another copy, and its depth is one more than
the deepest such copy (a copy with no such bytes has depth 1). On the
RTL's sizes 6,080 of the 19,537 copies are chained, and they write 75,398
bytes, 33% of the output (texture 48%, mesh 27%, text 17%). The longest
chain, in mesh tile 4, is 44 copies deep, and mesh holds 710 of the 823
copies at depth 10 or more.

.. list-table:: Copies by chain depth, RTL sizes
   :header-rows: 1

   * - depth
     - copies
     - bytes
   * - 1
     - 13,457
     - 103,154
   * - 2
     - 2,526
     - 30,743
   * - 3 to 4
     - 1,523
     - 31,575
   * - 5 to 9
     - 1,208
     - 8,527
   * - 10 or more
     - 823
     - 4,553

In 37.7% of all cycles the next L2 beat waits for a byte of a chained
copy, in 11.6% for a byte of a copy of depth 1 and in 2.7% for a literal
(most of that is tile 0's start). Of the cycles that reads spend parked
at their owners, 68% wait for bytes of copies only, 18% for literals
only and 15% for both.

Two more limits showed up. An owner holds 2 reply credits, whose loop
takes 4 cycles, so it can answer at most one read every other cycle; no
owner of the RTL run answered three reads within four cycles. The text
tiles ask about 0.32 replies a cycle of every owner on average, so their
reads queue for the reply port even when their bytes are there. And in
the texture tiles a parked read mostly waits for the one to four symbols
just before its copy, with literals among them in two thirds of its
parked cycles.

Remedies
--------

Every figure below is from model/throughput.py at 4a2bca7, run as
``python3 model/throughput.py --config NAME`` (``--all`` runs every
row). Source forwarding is tried in two forms. In the ideal form every
read knows at issue, at no cost, where each of its missing bytes comes
from through all the copies that make it, and its owner answers once
those origin bytes are written. The redirect form is what the RTL could
get:

- When the copy engine's front takes a copy whose distance is at most 512
  bytes, it queues the copy (up to 8 copies), and a generator sends one
  forward record (word, byte mask, distance) a cycle for each of the
  copy's destination words to that word's owner, on a record network of
  its own, once the word lies in the write window. A repeat copy's record
  carries the multiple of its distance that moves the word's first byte
  of the copy into the copy's source.
- An owner keeps the last two records of each window slot and drops them
  when the word retires.
- A read that finds bytes missing, where one record covers all of them,
  is answered at once with its present bytes and a redirect (distance and
  the moved bytes).
- The requester reissues the moved bytes as one or two reads of the
  earlier words (at most two such reads a reply slot) ahead of new reads.
  These reads never park. An owner answers them, redirects them again or
  answers "miss", and a miss is retried 8 cycles later. The requester
  holds one credit for them at each owner.

.. list-table::
   :header-rows: 1

   * - configuration
     - change against the RTL's sizes
     - cycles
     - bytes a cycle
   * - ``rtl``
     - none (the bench: 9.07)
     - 25,179
     - 9.07
   * - ``ideal``
     - ideal forwarding
     - 18,835
     - 12.12
   * - ``reply4``
     - 4 reply credits an owner
     - 22,658
     - 10.08
   * - ``ideal-reply4``
     - ideal forwarding, 4 reply credits
     - 15,977
     - 14.29
   * - ``reply4-local``
     - 4 reply credits, local reads of the group's own last 8 words
     - 21,747
     - 10.50
   * - ``redirect-request``
     - 4 reply credits, redirects, records on the request network
     - 19,367
     - 11.79
   * - ``redirect``
     - 4 reply credits, redirects, record network
     - 18,566
     - 12.30
   * - ``redirect-local``
     - as ``redirect``, and local reads
     - 18,202
     - 12.54
   * - ``redirect-one-record``
     - as ``redirect``, one record a slot
     - 19,704
     - 11.59
   * - ``redirect-whole``
     - as ``redirect``, redirect only a read whose bytes all come from one copy
     - 20,626
     - 11.07
   * - ``redirect-present-piece``
     - as ``redirect``, present bytes read again instead of sent with the redirect
     - 18,999
     - 12.02
   * - ``redirect-no-repeat``
     - as ``redirect``, no records for repeat copies
     - 19,751
     - 11.56
   * - ``redirect-all-distances``
     - as ``redirect``, records for every copy
     - 18,800
     - 12.14
   * - ``redirect-owner``
     - as ``redirect``, the owner passes redirected reads on to the next owner itself
     - 18,588
     - 12.28

Even ideal forwarding alone only just reaches 12, because the text tiles
are held at the reply port. Four reply credits alone take the text tiles
to 13.6 and 13.8 bytes a cycle, leave texture as it was and move mesh by
5 to 7%. Both are needed. With ``redirect`` the tiles come to 2,314 and
2,458 cycles for texture tiles 1 and 2, 2,873 and 2,898 for mesh and
2,200 and 2,394 for text, so mesh is now the slowest kind at 11.3 to 11.4
bytes a cycle.

The rows below ``redirect-local`` fix the form's details. Against
``redirect``, one record a slot costs 0.7 bytes a cycle, moving every
requested byte instead of only the missing ones 1.2, leaving out the
repeat copies' records 0.7, and reading the present bytes again 0.3.
Records for copies of every distance crowd the 8-copy queue and cost
0.16. The record network earns 0.5 over sending records in free cycles
of the request port. Passing redirected reads from owner to owner saves
a crossbar trip but gains nothing here.

Local reads let a copy engine take bytes of its own group's items from a
buffer of the last 8 words it formed, or from its word stage as they
pass, without a round trip. Only about 5% of reads qualify, because the
bytes before a copy usually come from another group, so they add 0.24
bytes a cycle on top of ``redirect``.

At the sizes modeled, the redirect form adds these registers, counted
from the message and table widths rather than from synthesis:

.. list-table::
   :header-rows: 1

   * - place
     - contents
     - flops
   * - copy engine
     - 8 queued copies (position, length, distance), the record generator
       and port, 2 reissue entries a reply slot (byte lanes, distance,
       retry count), a credit for reissued reads at each owner
     - about 1,300
   * - history unit
     - 2 records a window slot (byte mask, distance), one queue entry for
       reissued reads from each group, wider reply port
     - about 1,800
   * - crossbar
     - record network of 36 bits with 4 entries a source, reply queues of
       4 entries and 26 more bits (piece and redirect flags, reissue
       entry, redirect distance and moved bytes)
     - about 3,200

The lane group would hold about 16,500 flops, which is more than its 16
scan chains of at most 1,000 take. The record network and the wider
replies add about 1,000 signal wires at the crossbar's ports.

What was not checked
--------------------

The remedies exist only in the model. Whether an owner can choose among
16 heads, redirects included, in one cycle at 900 MHz is not checked,
and neither is the cost in cells or spine tracks. The deadlock argument
for reads that never park is written in the model's terms and not proven.
The chain depth counts a copy's sources as of its first read, so it is
reported for the RTL's sizes only, where every copy reads through its
owners. Tile 0's first 606 cycles, 3.3% of the ``redirect`` run, are the
parser and the first table build, which the model takes from the RTL as
a fixed delay and which none of these remedies touch.
