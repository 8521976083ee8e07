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
