Own mutant run of the spine
===========================

The top's sign-off mutant check cannot run (run S4, ``runs/first_signoff.rst``):
the RTL that it writes out through Yosys already fails the bench with no mutant
switched on. This own run stands in for it. ``make spine-mutants``
(``checks/spine_mutants.py``) draws mutants from the source of the top-only RTL,
the ten files of ``design.json`` that ``designs/lane_group.json`` does not list,
edits a copy of that source and runs the top bench on the copy with our
simulator (``BENCH_SIM`` in ``tools/tools.mk``). No Yosys is in the path. The
bars are the sign-off ones: 30 mutants drawn over all sites caught at 85% at
least, and 20 more drawn over control sites caught at 70% at least.

Since the table builder's fix (09b62d8) the sign-off check runs itself, and
with the ``long_codes`` run it passes (run M3, in the record "Sign-off
mutant check of the top").

Run of record (R3)
------------------

- Check at 8fffbb4, RTL as frozen at 34cc93a (``rtl/`` has not changed since),
  top bench ``tb/dcmp_tb.sv`` as of cc087d3, seed 1.
- ``make spine-mutants``, output in
  ``build/checks/spine_mutants`` (``mutants.tsv``,
  ``summary.txt``, ``baseline.tsv``, ``progress.log``, one folder a mutant with
  its copy of the RTL, ``edit.txt`` and a log for each bench run).
- Two mutants at a time, 4 simulator threads each (8 cores), beside the
  top's whole sign-off run, whose bench and coverage simulations were
  running at the same time (load average 11 to 14 on 15 cores). No
  simulation started while ``MemAvailable`` was under 10 GB. In the first
  run (R1) the check waited six times, for 15 s to 2 min 15 s each; in R3
  memory stayed above 10 GB.
- Started 19:14:26 UTC, ended 19:29:52 UTC (15.4 minutes).

The baseline, every bench run once with no mutant, passed all nine runs in
81.6 s: workload 17.1 s, history 6.0, tiles 6.4, errors_drop 8.7, errors_halt
9.9, neighbours 7.5, reset 9.9, backpressure seed 1 8.6, backpressure seed 2
with gaps 7.5. Building the simulation takes well under a second, so the time
is the runs'. A surviving mutant costs one whole baseline, so even with all 50
surviving the run would have taken about 50 x 82 s / 2 = 34 minutes; all 50
were run. A run's time-out is 3 times
its baseline time and at least 120 s; none was reached.

The draw has 2,706 sites, 1,600 of them control sites:

.. list-table::
   :header-rows: 1

   * - file
     - sites
     - control
     - drawn (all, control)
   * - ``stream_parser.v``
     - 230
     - 135
     - 2, 3
   * - ``table_builder.v``
     - 965
     - 608
     - 9, 7
   * - ``refill_router.v``
     - 619
     - 340
     - 14, 3
   * - ``prefix_sum.v``
     - 227
     - 83
     - 1, 1
   * - ``tile_control.v``
     - 355
     - 236
     - 2, 5
   * - ``crossbar_network.v``
     - 88
     - 55
     - 1, 0
   * - ``history_crossbar.v``
     - 7
     - 1
     - 0, 0
   * - ``output_packer.v``
     - 119
     - 81
     - 1, 1
   * - ``l2_skid.v``
     - 81
     - 61
     - 0, 0
   * - ``dcmp.v``
     - 15
     - 0
     - 0, 0

A site is one operator at one place. The operators are: an ``if`` or ``?:``
condition inverted, ``==``/``!=``, ``<``/``<=``, ``>``/``>=``, ``&&``/``||``,
binary and reduction ``&``/``|``, ``+``/``-``, ``<<``/``>>``, ``!`` or ``~``
dropped, a constant's lowest bit flipped, and a right side held at 0 (of a
nonblocking or blocking assignment, an ``assign`` or a net declaration's
assignment). Comments, declarations and parameters, instance connections,
loop headers, sensitivity lists, bit and part selects and the
simulation-only check in ``ifndef SYNTHESIS`` are left out, which is why
``dcmp.v``, mostly instances, has only 15 sites. A site is a control site
when it inverts or lies in an ``if``, ``?:`` or ``case`` condition, when the
name it assigns has a part such as ``valid``, ``ready``, ``en``, ``load``,
``state``, ``done``, ``count``, ``ptr`` or ``left``, or when its statement
updates a register from itself with ``+`` or ``-``. No mutant failed to
compile. No run ended in a time-out.

.. list-table:: Result of each mutant (``mutants.tsv`` has the edits and source lines)
   :header-rows: 1

   * - mutant
     - draw
     - site
     - operator
     - result
   * - m01
     - all
     - ``table_builder.v:448``
     - ``+`` vs ``-``
     - caught by workload
   * - m02
     - all
     - ``refill_router.v:549``
     - ``?:`` condition inverted
     - caught by workload
   * - m03
     - all
     - ``stream_parser.v:214``
     - constant changed
     - caught by workload
   * - m04
     - all
     - ``prefix_sum.v:129``
     - ``<=`` right side held at 0
     - caught by workload
   * - m05
     - all
     - ``refill_router.v:439``
     - ``<=`` right side held at 0
     - caught by workload
   * - m06
     - all
     - ``refill_router.v:527``
     - ``if`` condition inverted
     - caught by workload
   * - m07
     - all
     - ``refill_router.v:593``
     - ``==`` vs ``!=``
     - caught by errors_drop
   * - m08
     - all
     - ``refill_router.v:742``
     - ``==`` vs ``!=``
     - **survived**
   * - m09
     - all
     - ``refill_router.v:168``
     - ``!`` dropped
     - caught by workload
   * - m10
     - all
     - ``table_builder.v:265``
     - constant changed
     - caught by workload
   * - m11
     - all
     - ``crossbar_network.v:46``
     - ``&`` vs ``|``
     - caught by workload
   * - m12
     - all
     - ``refill_router.v:617``
     - ``&`` vs ``|``
     - caught by workload
   * - m13
     - all
     - ``table_builder.v:843``
     - constant changed
     - **survived**
   * - m14
     - all
     - ``refill_router.v:257``
     - ``~`` dropped
     - caught by workload
   * - m15
     - all
     - ``output_packer.v:103``
     - reduction ``&`` vs ``|``
     - caught by workload
   * - m16
     - all
     - ``refill_router.v:242``
     - ``&`` vs ``|``
     - caught by workload
   * - m17
     - all
     - ``stream_parser.v:203``
     - ``~`` dropped
     - caught by workload
   * - m18
     - all
     - ``table_builder.v:179``
     - ``<=`` right side held at 0
     - caught by workload
   * - m19
     - all
     - ``tile_control.v:260``
     - constant changed
     - **survived**
   * - m20
     - all
     - ``tile_control.v:361``
     - ``<=`` right side held at 0
     - caught by workload
   * - m21
     - all
     - ``refill_router.v:719``
     - constant changed
     - **survived**
   * - m22
     - all
     - ``refill_router.v:425``
     - constant changed
     - **survived**
   * - m23
     - all
     - ``table_builder.v:181``
     - ``<=`` right side held at 0
     - **survived**
   * - m24
     - all
     - ``table_builder.v:796``
     - constant changed
     - **survived**
   * - m25
     - all
     - ``table_builder.v:557``
     - ``<=`` right side held at 0
     - caught by workload
   * - m26
     - all
     - ``table_builder.v:80``
     - ``=`` right side held at 0
     - caught by workload
   * - m27
     - all
     - ``refill_router.v:368``
     - ``assign`` held at 0
     - caught by workload
   * - m28
     - all
     - ``refill_router.v:618``
     - ``~`` dropped
     - caught by workload
   * - m29
     - all
     - ``refill_router.v:279``
     - ``assign`` held at 0
     - caught by workload
   * - m30
     - all
     - ``table_builder.v:103``
     - constant changed
     - caught by workload
   * - m31
     - control
     - ``table_builder.v:709``
     - ``<=`` right side held at 0
     - caught by workload
   * - m32
     - control
     - ``table_builder.v:457``
     - ``>`` vs ``>=``
     - **survived**
   * - m33
     - control
     - ``refill_router.v:606``
     - ``?:`` condition inverted
     - caught by workload
   * - m34
     - control
     - ``tile_control.v:304``
     - constant changed
     - caught by errors_drop
   * - m35
     - control
     - ``table_builder.v:91``
     - constant changed
     - caught by workload
   * - m36
     - control
     - ``table_builder.v:333``
     - constant changed
     - caught by workload
   * - m37
     - control
     - ``tile_control.v:296``
     - ``&&`` vs ``||``
     - caught by errors_drop
   * - m38
     - control
     - ``output_packer.v:190``
     - constant changed
     - caught by tiles
   * - m39
     - control
     - ``tile_control.v:498``
     - constant changed
     - caught by workload
   * - m40
     - control
     - ``table_builder.v:506``
     - ``==`` vs ``!=``
     - caught by workload
   * - m41
     - control
     - ``refill_router.v:592``
     - constant changed
     - caught by workload
   * - m42
     - control
     - ``stream_parser.v:237``
     - ``<=`` right side held at 0
     - caught by workload
   * - m43
     - control
     - ``prefix_sum.v:230``
     - ``?:`` condition inverted
     - caught by workload
   * - m44
     - control
     - ``tile_control.v:223``
     - constant changed
     - **survived**
   * - m45
     - control
     - ``refill_router.v:404``
     - constant changed
     - caught by workload
   * - m46
     - control
     - ``stream_parser.v:272``
     - ``==`` vs ``!=``
     - caught by errors_drop
   * - m47
     - control
     - ``tile_control.v:286``
     - ``<=`` right side held at 0
     - caught by errors_drop
   * - m48
     - control
     - ``table_builder.v:715``
     - constant changed
     - caught by workload
   * - m49
     - control
     - ``table_builder.v:891``
     - constant changed
     - caught by workload
   * - m50
     - control
     - ``stream_parser.v:230``
     - constant changed
     - **survived**

The check ends::

  all      23/30 caught (76.7%, bar 85%) FAIL; 0 time-outs among them, 0 did not compile
  control  17/20 caught (85.0%, bar 70%) pass; 0 time-outs among them, 0 did not compile
  SPINE MUTANTS FAIL

So the stand-in fails: the top bench catches 76.7% of the mutants drawn over
all sites against 85%, and passes the control bar with 85.0% against 70%.
The runs go in ``design.json``'s order, so the workload run, which comes
first, caught 34 of the 40; errors_drop caught 5 and tiles 1.

Survivors
---------

Each survivor was read in the RTL, and each one's mutated copy (from the
run's folder) was run through the unit benches that read its file.

.. list-table::
   :header-rows: 1

   * - mutant
     - edit
     - why the top bench misses it
     - unit benches
   * - m08 ``refill_router.v:742``
     - ``wf_count != 4'd0`` to ``== 4'd0`` in the release of
       ``drop_hold``
     - The hold keeps the dealer from popping words of the dropped tile as
       stale. The RTL releases it when a word of another tile shows at the
       head, the mutant when the FIFO is empty and shows another tile's seq.
       The parser flushes the dropped tile's words in the drop cycle and
       pushes none after it (``word_push`` has ``~tile_dropped``), so no
       word of that seq reaches the head after the drop either way, and the
       FIFO empties at the end of the next tile at the latest, before the
       seq comes round again. No output shows it by this reading.
     - router_tb passes. Not proven equal; a weakness.
   * - m13 ``table_builder.v:843``
     - reset value of ``set_error_q`` 0 to 1
     - ``set_error`` is read by tile control only with ``set_here``, that is
       with ``set_pending``, which reset clears and ``set_raise`` sets in the
       same cycle that loads ``set_error_q``. The reset value is never read.
     - parser_builder_tb passes. Unobservable by reading; a weakness.
   * - m19 ``tile_control.v:260``
     - reset value of ``abort_history`` 0 to 1
     - It is read only in ``LANE_DRAIN``, which only ``issue_abort`` in
       ``LANE_ERROR`` enters, in the cycle that writes it; reset sets
       ``LANE_IDLE``. The reset value is never read.
     - router_tb passes. Unobservable by reading; a weakness.
   * - m21 ``refill_router.v:719``
     - ``tile_seq <= drop_seq + 2'd1`` to ``+ 2'd0`` after a flush with a
       drop
     - The next tile's deal start writes ``tile_seq`` from ``start_seq``
       before the dealer serves any of its requests, and in between the
       flush has emptied the queues and the router is idle, so no word is
       served either way. Only a word of the tile before the dropped one at
       the head would be classed differently (stale in the mutant), and such
       words are popped as stale while the dropped tile runs. No output shows
       it by this reading.
     - router_tb passes. Not proven equal; a weakness.
   * - m22 ``refill_router.v:425``
     - reset value of ``start_words`` 0 to 1
     - It is read only in ``STATE_INIT`` (``init_push``), which only
       ``tc_deal_start`` enters, in the cycle that loads it. The reset value
       is never read.
     - router_tb passes. Unobservable by reading; a weakness.
   * - m23 ``table_builder.v:181``
     - ``buffer_drop <= hb_dropped`` to ``<= 0``
     - A header of a tile that was dropped before the header's first beat
       reached the builder is built instead of skipped. At the top its writes
       go to the lanes' shadow tables and its set, of an old seq, is
       discarded as stale by tile control. We did not establish whether the
       top's drop runs send such a header at all or only absorb it.
     - **caught** by parser_builder_tb as it stands (430 errors: tile 3,
       dropped at its raised set, has its next header built).
   * - m24 ``table_builder.v:796``
     - bits 7 to 5 of the register command's address 0 to 1
     - The table copies decode only ``command_address[4:0]`` of a register
       write (``table_copy.v:83``), so no port of the top shows it.
     - **caught** by parser_builder_tb as it stands (240 errors: it compares
       every builder write with its address).
   * - m32 ``table_builder.v:457``
     - ``cl_hit >= 5'd16`` to ``> 5'd16`` in ``lens_error``
     - A code-16 repeat that runs past the last code length is no longer an
       error; it then ends in error 7 instead of 10. Neither the top's error
       cases nor the unit case had a code-16 overrun, only a code-18 one.
     - **caught** by a new header in the parser and builder unit case
       (3a9b876): a code-16 repeat ending two lengths past the last must give
       error 10. The mutant gives error 7 there; the RTL passes.
   * - m44 ``tile_control.v:223``
     - ``lane_backlog < 3'd4`` to ``< 3'd5``
     - The lanes get four tiles ahead of the statuses only when the statuses
       are held long over short tiles, which no top run does. The mutant then
       starts a tile on the configuration slot of a tile whose status has not
       left, aborts it and sends a wrong status.
     - **caught** by a new router_tb scene (3f30d65): statuses held at the
       port over six tiles, tile control must start tiles 0 to 4 and not 5.
       The mutant starts tile 5, aborts it and gives tile 1 a wrong status;
       the RTL passes.
   * - m50 ``stream_parser.v:230``
     - reset value of ``run_left`` 0 to 1
     - It is read only for run payload beats (``in_packet``), and every
       packet's header beat loads it; reset clears ``in_packet``. The reset
       value is never read.
     - parser_builder_tb passes. Unobservable by reading; a weakness.

With the unit benches as well, 25 of the 30 and 19 of the 20 are caught. The
six survivors left (m08, m13, m19, m21, m22, m50) stay as weaknesses: four
are reset values written again before they are ever read, and two are
refill router details after a drop that no output shows by our reading. None
of the six was proven equal to the RTL; no equivalence run was made.

Equivalence proofs of the survivors (R4)
----------------------------------------

Since R4 every mutant that survives the bench goes to a sequential
equivalence proof, as in the sign-off check, and a survivor proven equal
to the design is no mutant and leaves the count. The proof takes only the
module that the edit touches, with its FIFOs and clock gates, and compares
the mutated module with the module as written. Both sides start from the
same arbitrary state, every reset input of the module (``rst_n``, and
``reset_in_n`` where the module has one) is held low for three cycles,
the least that the top's reset stretch gives a unit, and ``scan_en`` is
held low. From then on every output must agree in every cycle. The
module's other inputs are free, so the proof knows nothing of what its
neighbours send, and a survivor that only the neighbours hide is refuted
here.

The equivalence checker takes a netlist as its second design. The module
as written is therefore synthesized once, and that netlist is first
proven equal to the module's own RTL. Then the mutated RTL is proven
against it. A proof stops at 5e10 search steps or 1200 s
(``SPINE_PROOF_BOUND``, ``SPINE_PROOF_TIMEOUT``), with 3 GB of memory and
four threads. Only a finished proof counts as equal. A difference comes
with its trace (``proofs/mNN/run/trace.vcd`` in the output folder), and
anything else is undecided. Both leave the mutant a survivor.

R4 ran on the frozen RTL (34cc93a) with seed 1, in two steps. With the
check at c4cb428, ``make spine-mutants CHECK_THREADS=2
SPINE_MUTANT_JOBS=1 SPINE_MUTANT_ARGS=--no-proof`` ran the bench from 20:13
to 20:44 UTC, one mutant at a time on two simulator threads, while another
proof used the other two cores. Every mutant came out as in R3, with the
same ten survivors. Then, with the check at 3a6238e, ``make spine-mutants
CHECK_THREADS=4 SPINE_MUTANT_ARGS=--reuse`` proved the ten survivors of
that table one at a time, from 20:45 to 21:25 UTC. Of these 40 minutes,
29 went to the time-out of m32 and to the parser's own proof.

.. list-table:: Proofs of the ten survivors in R4
   :header-rows: 1

   * - mutant
     - module
     - verdict
     - time
     - what the proof shows
   * - m08
     - refill router
     - refuted
     - 6 s
     - ``wf_pop`` differs after a drop, in the fifth cycle after reset,
       the first in which the router may pop. The mutant releases
       ``drop_hold`` when the FIFO is empty and shows another seq, where
       the RTL waits for a word of another tile. A word of the dropped
       tile that shows after that, while it is the tile before the
       dealer's, is popped as stale by the mutant alone.
   * - m13
     - table builder
     - refuted
     - 5 s
     - ``set_error`` is 1 from the first cycle after reset, while
       ``set_valid`` is low.
   * - m19
     - tile control
     - equal, proven
     - 102 s
     - 3.6e9 steps. ``abort_history``'s reset value is never seen.
   * - m21
     - refill router
     - refuted
     - 7 s
     - ``wf_pop`` differs in the fifth cycle after reset, after a flush
       with a drop. The mutant's dealer stays at the dropped seq s instead
       of s+1, so words of seq s-1, three tiles ahead for the RTL, are
       stale for the mutant and popped.
   * - m22
     - refill router
     - undecided
     - 282 s
     - The memory budget ran out at 5.3e9 steps. The same job run on two
       threads outside the check reached the 1200 s time-out at 7.2e9
       steps.
   * - m23
     - table builder
     - refuted
     - 16 s
     - ``hb_ready`` differs in the third cycle after reset.
   * - m24
     - table builder
     - refuted
     - 101 s
     - ``bw_addr[5]`` differs in the 36th cycle after reset.
   * - m32
     - table builder
     - undecided
     - 1200 s
     - The time-out was reached at 2.9e10 steps. The parser and builder
       unit case catches m32, so it is not equal.
   * - m44
     - tile control
     - refuted
     - 47 s
     - ``bw_ready`` differs in the 359th cycle after reset.
   * - m50
     - stream parser
     - undecided
     - 565 s
     - The parser's own netlist was not proven equal to its RTL (``no
       relation between the registers was found`` after 1.3e10 steps), so
       no mutant of the parser can be judged. Its FIFOs of three entries
       read past the last entry in a state that the reset never leaves,
       which the reference keeps as x, and the proof did not rule that
       state out.

The traces give the cycle and the port of each difference, and the
mechanisms of m08 and m21 are read from the RTL. The unit scenes below
confirm them at the router's ports. They do not contradict the reading in
the survivors' table. Both need a word at the router's port that the
parser never sends (a word of the dropped tile after the drop, or one of
the tile before it after a flush), so the top still shows neither.

m23, m24, m32 and m44 were already caught by the unit benches before the
proofs. The other three refuted survivors are now caught at their
module's ports too.

- ``parser_builder_tb`` checks after its reset scene that the set fields
  are cleared along with ``set_valid``. m13 fails it (``set outputs after
  reset: seq 0 final 0 error 1``).
- The new ``router_drop_tb`` drives the refill router alone. After a drop
  of the tile before the dealer's, that tile's words must stay in the FIFO,
  also after the FIFO has shown empty, until a word of another tile has
  been at the head. After a flush with a drop of tile 1, the dropped tile's
  words and those of seq 0 must stay. m08 pops the dropped tile's words
  (``wf_pop 2``), and m21 pops the words of seq 0 (``wf_pop 3``).

Both benches pass on the RTL, and ``make unit-bench`` passes all nine. The
proof step ends::

  all      23/29 caught (79.3%, bar 85%) FAIL; 1 proven equal and left out, 0 time-outs among them, 0 did not compile
    survived m19 rtl/tile_control.v:260 constant changed: 1'b0 -> 1'b1; equal, proven
    survived m22 rtl/refill_router.v:425 constant changed: 16'd0 -> 16'd1; undecided (INCONCLUSIVE (exit 2): no answer within the budget: the memory budget ran out (5.3e+09 steps, peak 2.2 GB))
  control  17/20 caught (85.0%, bar 70%) pass; 0 proven equal and left out, 0 time-outs among them, 0 did not compile
  SPINE MUTANTS FAIL

The figures are now:

.. list-table::
   :header-rows: 1

   * - draw
     - R3, top bench
     - R4, top bench with proofs
     - R4, with the unit benches
   * - all sites (bar 85%)
     - 23/30, 76.7%, fail
     - 23/29, 79.3%, fail
     - 28/29, 96.6%
   * - control sites (bar 70%)
     - 17/20, 85.0%, pass
     - 17/20, 85.0%, pass
     - 19/20, 95.0%

The check still fails on its first bar, since it counts the top bench
alone. The one proof of equality takes m19 out of the first draw. m22 and
m50 stay undecided and are the last survivors that no bench catches. m32
is undecided too, but the unit case catches it. The reset value of
``start_words`` (m22) is read only in ``STATE_INIT``, which only
``tc_deal_start`` enters, in the cycle that loads it, and the proof ran
out of memory without settling that. No mutant of the stream parser can
be judged yet, since the parser's own netlist was not proven equal to its
RTL.

New top runs (R5)
-----------------

Two survivors of R4's control draw, m32 and m44, change an outcome at the
ports that the specification defines, so the top bench now checks them
directly. Both checks come from the specification and the reference
model, and both pass on the RTL.

- A code 16 that runs past the last code length must stop the tile with
  error 10 (Varkaus-DCMP specification, Errors and policies). The error
  cases had a code 16 before the first length and a code 18 past the end,
  but no code 16 past the end. The generator now writes a dynamic header
  whose last code-length symbol is a code 16 repeating the length before
  it three times, so the repeat ends two lengths past the last. It is the
  last failing tile of ``errors_drop`` and the last stream of
  ``errors_halt`` (and of both CRC cases). The other tiles of these cases
  are unchanged.
- Tile control keeps four tiles (Varkaus-DCMP specification, Tile
  sequence), and the lanes reach that limit only while statuses wait at
  the port, which no top run did. The new run ``status_hold`` on the new case ``short_tiles``
  holds ``st_ready`` low from the offer of statuses 0, 6 and 12 until no
  beat has moved for 1,000 cycles. Tiles 4, 10 and 16 end in a block of
  40 literals, so all their words come ahead of the next tile's
  configuration and the lanes can finish them during the hold. The
  generator stops if a later change of the case breaks that order. The
  verification plan (Abort and ordering cases) describes the run. It is
  the tenth run of ``design.json``'s bench, so sign-off's bench,
  coverage and gate-level runs of the top now include it.

R4 left open whether the top can show m23, which builds a header of a
tile that was dropped before the header reached the table builder
instead of skipping it. No top run sent such a header. A monitor of the
builder's input, in a copy of the bench outside the repository, saw none
in ``errors_drop``, ``neighbours``, ``status_hold`` or the first
backpressure run.
``errors_drop`` now ends with two failing tiles that stop in their first
block (unused code in round 1, bad block type) and have three more
blocks, each followed by a good tile. The headers of their third and
fourth blocks follow words of rounds that the lanes never reach, so four
headers of dropped tiles now reach the builder. The specification gives
the same outcome with or without building them: the failing tile's
status, then the next tile exactly. m23 still passes ``errors_drop``,
only slower (12,490 cycles against 11,541), since the header it builds
goes to the lanes' next tables and its set is discarded as stale. No run
was added for it.

Each new run was first seen to catch its mutant on a copy of the RTL
with the one edit applied by hand, outside the repository:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first failing lines
   * - m32 ``table_builder.v:457``
     - ``errors_drop``
     - ``status of tile 20: id 0414 error 8, expected id 0414 error a``
   * - m32
     - ``errors_halt``
     - ``status of tile 1: id 05c1 error 8, expected id 05c1 error a``
       (in the last stream)
   * - m44 ``tile_control.v:223``
     - ``status_hold``
     - ``status of tile 5 offered before beat 4 of tile 5`` and
       ``status of tile 5: id 0905 error 2, expected id 0905 error 0`` in
       the first hold, then error 4 for tile 7 and tile 11's status before
       its beats in the second, and ``no transfer for 10000 cycles``
   * - m23 ``table_builder.v:181``
     - ``errors_drop``
     - none, ``BENCH PASS``

In the same way the order check of the generator was seen to fail once:
with 400 literals in the last block in place of 40 it stops with
``short_tiles: words of tile 10 follow the next configuration``. A first
version of the case without the short last blocks let m44 pass, since
the next tile's configuration came ahead of the fourth tile's words and
the lanes could not finish that tile during a hold. Holds of 200 idle
cycles were tried next, and the first of them ended while the table
builder was still building a header, before the lanes had reached the
limit. With 1,000 cycles the lanes stop at the limit in all three holds,
and m44 gives wrong statuses after the first two and stops with no
transfer after the third.

With these changes ``make bench`` passes all ten runs (the workload at
12.29 bytes a cycle), ``make model-test`` its 34 tests and ``make
unit-bench`` its nine benches.

R5 ran ``make spine-mutants SPINE_MUTANT_JOBS=1`` with the defaults
otherwise (seed 1, four simulator threads, 10 GB of free memory before a
simulation starts), on the frozen RTL (34cc93a) with the bench and cases
of this change, from 01:49 to 02:50 UTC beside the top's sign-off run.
The draw is the same as in R3 and R4. The baseline passed all ten runs
in 93.5 s: workload 12.7 s, history 7.6, tiles 9.3, errors_drop 10.2,
errors_halt 11.6, neighbours 6.1, reset 14.2, backpressure seed 1 7.8,
backpressure seed 2 with gaps 7.8, status_hold 6.2. The bench step took
24 minutes and the proofs of the eight survivors 36, of which 20 went
to m22's time-out and 10 to the stream parser's own proof. The check
ends::

  all      23/29 caught (79.3%, bar 85%) FAIL; 1 proven equal and left out, 0 time-outs among them, 0 did not compile
    survived m08 rtl/refill_router.v:742 == vs !=: t != 4 -> t == 4; refuted (the designs differ at wf_pop[1] in frame 14 (2e+07 steps, peak 0.4 GB); trace build/checks/spine_mutants/proofs/m08/run/trace.vcd)
    survived m13 rtl/table_builder.v:843 constant changed: 4'd0 -> 4'd1; refuted (the designs differ at set_error[0] in frame 7; suspect cell _13991_ (OAI221xp5_ASAP7_75t_R) (1.1e+07 steps, peak 0.3 GB); trace build/checks/spine_mutants/proofs/m13/run/trace.vcd)
    survived m19 rtl/tile_control.v:260 constant changed: 1'b0 -> 1'b1; equal, proven
    survived m21 rtl/refill_router.v:719 constant changed: 2'd1 -> 2'd0; refuted (the designs differ at wf_pop[1] in frame 14 (1.9e+07 steps, peak 0.4 GB); trace build/checks/spine_mutants/proofs/m21/run/trace.vcd)
    survived m22 rtl/refill_router.v:425 constant changed: 16'd0 -> 16'd1; undecided (INCONCLUSIVE (exit 2): no answer within the budget: the wall budget ran out (1.8e+10 steps, peak 2.5 GB))
    survived m23 rtl/table_builder.v:181 <= right side held at 0: hb_dropped -> 0; refuted (the designs differ at hb_ready in frame 10; suspect cell _13991_ (OAI221xp5_ASAP7_75t_R) (8.8e+07 steps, peak 0.3 GB); trace build/checks/spine_mutants/proofs/m23/run/trace.vcd)
    survived m24 rtl/table_builder.v:796 constant changed: 3'd0 -> 3'd1; refuted (the designs differ at bw_addr[5] in frame 76; suspect cell _16313_ (NOR2xp33_ASAP7_75t_R) (9.8e+08 steps, peak 0.5 GB); trace build/checks/spine_mutants/proofs/m24/run/trace.vcd)
  control  19/20 caught (95.0%, bar 70%) pass; 0 proven equal and left out, 0 time-outs among them, 0 did not compile
    survived m50 rtl/stream_parser.v:230 constant changed: 16'd0 -> 16'd1; undecided (the netlist of stream_parser is not proven equal to its RTL: INCONCLUSIVE (exit 2): no proof and no difference was found: no relation between the registers was found (1.4e+10 steps, peak 1.7 GB))
  SPINE MUTANTS FAIL

Every mutant of the first draw came out as in R4, and in the control draw
m32 is now caught by ``errors_drop`` and m44 by ``status_hold``. The
proofs give the same verdicts as in R4, except that m22 now reached the
1200 s wall rather than the memory budget.

.. list-table::
   :header-rows: 1

   * - draw
     - R4, top bench with proofs
     - R5, top bench with proofs
   * - all sites (bar 85%)
     - 23/29, 79.3%, fail
     - 23/29, 79.3%, fail
   * - control sites (bar 70%)
     - 17/20, 85.0%, pass
     - 19/20, 95.0%, pass

The check still fails on its first bar, because m32 and m44 were both in
the control draw. The six survivors of the first draw are those that the
top's ports do not show by our reading of R3 and R4. m08 and m21 need a
word at the router's port that the parser never sends, m13 and m22 are
reset values that are loaded again before the top reads them, m23 only
costs time, and m24 sets address bits that the table copies do not
decode. m22 is undecided again, and the other five are refuted at their
module's ports, where the unit benches catch them. m50, the reset value
of ``run_left`` in the stream parser, is the one survivor of the control
draw, undecided as before. The unit benches did not change, so with them
the counts stay as in R4, 28 of 29 and 19 of 20.

What was not run in R5: a build of the top bench in Verilator, which
sign-off uses (the bench was only linted there, with no error), the
gate-level and coverage runs of ``status_hold``, and any seed but 1.

How the check was seen to fail
------------------------------

Each case below is ``make spine-mutants`` with ``BUILD`` set to a folder
of its own and the arguments shown, run on 8fffbb4 after R3, and the last
three, which reach the proofs, on c4cb428. The inputs that are files are kept in
``tests/cases/spine_mutants_bad/``.

.. list-table::
   :header-rows: 1

   * - case
     - arguments
     - result
   * - a bench that checks nothing
     - ``SPINE_MUTANT_ARGS="--bench tests/cases/spine_mutants_bad/stub_tb.sv --plusargs +test=workload"``
       (the stub resets the top, idles 20 cycles and says ``BENCH PASS``)
     - the same 50 mutants all survive: 0/30 and 0/20, ``SPINE MUTANTS
       FAIL``, exit 1
   * - a mutant no run can catch
     - ``SPINE_MUTANT_ARGS="--mutants tests/cases/spine_mutants_bad/unkillable.tsv"``
       (the tie of the top's own ``scan_out`` bits to 1, which the bench
       does not read)
     - baseline passes, 0/1 caught, ``SPINE MUTANTS FAIL``, exit 1
   * - a baseline that fails
     - ``SPINE_MUTANT_ARGS="--plusargs +test=no_such_test"``
     - ``baseline: +test=no_such_test gives fail without a mutant``,
       ``SPINE MUTANTS FAIL: the baseline fails, so no mutant can be
       judged``, exit 1, no mutant run
   * - a stale mutant list
     - ``SPINE_MUTANT_ARGS="--mutants tests/cases/spine_mutants_bad/stale_list.tsv"``
     - ``rtl/l2_skid.v:149: "16'd1" is found 0 times, not once``,
       ``SPINE MUTANTS ERROR``, exit 2 before the baseline
   * - output without the bench's verdict
     - ``BENCH_SIM=true``
     - ``no bench verdict in the output, exit 0``, ``SPINE MUTANTS ERROR``,
       exit 2
   * - a mutant that the bench catches, left alive and sent to the proof
     - ``SPINE_MUTANT_ARGS="--bench tests/cases/spine_mutants_bad/stub_tb.sv --plusargs +test=workload --mutants tests/cases/spine_mutants_bad/caught.tsv"``
       (m01 of the draw, ``+`` for ``-`` at ``table_builder.v:448``,
       caught by the workload run in R3 and R4)
     - it survives the stub, and its proof is refuted in 130 s (``the
       designs differ at hb_ready in frame 120``, with its trace): 0/1
       caught, ``SPINE MUTANTS FAIL``, exit 1
   * - a proof that reaches its bound
     - ``SPINE_PROOF_BOUND=1000 SPINE_MUTANT_ARGS="--reuse --plusargs +test=workload"``
       on a copy of the previous case's folder
     - the table builder's own proof stops at the bound (``INCONCLUSIVE
       (exit 2): no answer within the budget``), so m01 is undecided and
       stays a survivor: 0/1 caught, ``SPINE MUTANTS FAIL``, exit 1
   * - no equivalence checker
     - ``MUTANT_PROOF=`` with the arguments of the refuted case
     - after the bench, ``MUTANT_PROOF is not set: no equivalence checker
       to run``, ``SPINE MUTANTS ERROR``, exit 2

The unit tests of the site finder and of the edits
(``tests/test_spine_mutants.py``, run by ``make model-test``) check that an
edit whose text is missing or stands twice on its line is refused, and that
a proof's answer counts as equal only when its verdict line and its exit
code both say so.

Earlier runs
------------

- R1, check at 70c9104, 18:46 to 19:04 UTC (17.4 minutes): the same 50 mutants and the same
  ten survivors, 23/30 and 17/20. The runs then went fastest first by the
  baseline's times, so neighbours named most catches, and a run's time-out
  had a floor of 30 s.
- R2, check at 68c82b6, stopped by hand after 19 mutants had ended: the baseline had
  met a quiet moment (workload 8.6 s), and beside the sign-off run's bench
  simulations m08's workload run was stopped at the 30 s floor and counted
  as caught by a time-out, although m08 survives every run in R1 and R3.
  The floor is now 120 s, and the runs go in ``design.json``'s fixed order
  so that the run named for a catch does not follow the load (8fffbb4).

What did not run
----------------

- The sign-off check itself (``signoff run --only mutants`` of the top): not
  run here, and still open on its tool fault.
- No proof settled m22 or m50, and the stream parser's own netlist is not
  proven equal to its RTL, so none of its mutants can be proven.
- The proofs take each module alone with free inputs. No proof was made of
  a module with its neighbours, which would need the parser's rules on the
  word FIFO to show m08 and m21 equal at the top.
- Only seed 1 was drawn. The check is not part of ``make ci``; its own unit
  tests are.
