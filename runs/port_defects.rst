Five port-level defects, their mends and the layout after them
==============================================================

Five defects at the top's ports were mended in the RTL (a99db88 to
8f1013f), each with a regression case that fails on the RTL before the
mend. Both levels were then laid out again from the mended RTL (C4),
the group with its outline and pins frozen, and the top once more with
a wider setup margin on the registers fed by the groups (C4a). This
record gives the cases, what each mend changed, and the sign-off runs
on the new layouts.

Regression cases
----------------

Each case was written from the specification and run on the RTL before
and after its mend. The four top-level cases now run as one bench run,
``repairs`` (64eece3), because sign-off's design check allows at most
12 runs; each still runs alone with ``+test=CASE``.

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
     - after
   * - ``final_words``: lanes ask for words in a tile's final round
     - ``status of tile 1: id 1201 error 3, expected id 1201 error 0``
       (the next tile decoded from the old tile's words)
     - passes
   * - ``truncated_headers``: a truncated tile followed by three headers
     - ``run not finished after 4000 cycles: stream 0, 33 of 76 input
       beats, tile 0 beat 0, 0 statuses`` (hang)
     - passes in 1,962 cycles
   * - ``adjacent_errors``: a failed tile without beats after one with beats
     - ``status of tile 2: 890 bytes after 0 beats``, then no transfer
       for 10,000 cycles
     - passes, seeds 1 to 11
   * - ``literals``: three literal-only 32 KB tiles
     - 9.35 output bytes a cycle, below the bar of 14
     - 15.59
   * - ``piece_turns`` scene of ``history_owner_tb``
     - ``17 other replies left the owner before its own``; 54 of 120
       window pieces over 15
     - at most 14

The mends, in the order of their commits:

- The packer counts its pending end markers (up to four). One flag had
  let one marker end two tiles, so every later status carried the next
  tile's byte count.
- While a bank reply is staged, the history owner no longer lets bank
  heads pass a window or void head that the round-robin has reached.
- The parser closes its word FIFO when a block header waits at its head
  with the FIFO empty and the table builder full, and the router then
  answers the waiting requests with no-word.
- Tile control holds the lane tile start while the router still deals
  words of the tile that ended.
- Report credits and report FIFOs go from four to five a lane, and the
  symbol queue from four to seven entries, each from the loop it covers
  (specification, Sizes and margins).

On the standard workload the bench gives 12.43 bytes a cycle (12.29
before). Every earlier bench run keeps its result, and the unit benches
pass. Three weak points stay: the truncated-tile rule rests on the
builder holding exactly a set, a decoded header and a buffered header; a
piece for a retired word can still see up to 32 other replies while its
bank takes retire writes (58 before), which the scene counts but does not
hold to 15; and the repairs run ends at its first failing case.

Layout C4 and the lane group's run S11
--------------------------------------

Both levels were built from the mended RTL (dbad0d0). The lane group
synthesizes to 88,999 cells (85,867 before), 17,129 of them registers,
and its longest scan chain holds 1,071 flops. Its core of 241.920 x
120.960 um and its 1,135 pins are now kept in flow/lane_group/settings.tcl
and flow/lane_group/pins.txt; built again from them, the group came out
the same (views bit-identical). The floorplan check fails on a pin file
that lacks a port (``frozen pins: port clk has no pin``).

The group's whole sign-off run (S11, 70 minutes at ``-j 5``) passed every
check but two::

  OPEN  size         1 of 2 items passed, 44 s
          fail cells: 88291 cells (at most 72000), buffers and ties aside; 48000 planned
  FAIL  record       9 of 15 items passed, 0 s
          fail synth_cells: 88993, recorded as 85861 (within 1.72e+03)
  SIGNOFF FAIL lane_group (not signed off): 26 passed; failed: record; open: size

The record check failed because the mends moved six figures past 2% of
runs/signoff.csv (cells, areas, wire length, timed endpoints). A partial
run with ``--record`` over the checks that give those figures (S11a)
wrote them anew. S11's figures: setup +52.9 ps at SS, hold +9.6 ps at
FF, IR drop 0.38%, power 48.6 mW (33.3 mW of it the SRAMs, an estimate
on the typical-only SRAM view), lines 99.9%, branches 99.6%, mutants
86.7% and 90.0% of the control ones.

The top's runs on C4
--------------------

The top's timing run on C4 (S12, ``--only slack,corners,electrical,
parasitics``) failed on one group of paths::

  FAIL  slack        35 of 36 items passed, 3474 s
          fail setup/func/SS: -0.009058 ns (at least 0), u_group0/ht_out_data[54] to
          u_packer.g_owner[0].u_words.entry[0][54]$_DFF_P_/D; 8 of 61764 endpoints miss, by 0.03795 ns in all

The flow's routed repair read this path at +24.8 ps. Sign-off's
extraction put 16 ps more on the launch clock at the group's pin and
27 ps more on the 15 inverters of the route to the packer. Setting the
kit's via resistances before the flow's extraction changed nothing, and
the cause was found only on the rebuilt C4a (below, The extraction
difference). The routed repair now gives
registers that a group's output reaches within 40 ps 30 ps more setup
margin, as clock uncertainty on their clock pins for the repair alone
(flow/eco.tcl, flow/dcmp/settings.tcl). That is C4a: 30 registers took
the margin, and the path reads +39.8 ps in the flow.

The top's checks that do not depend on the routed repair ran on C4
(S12a, from 64eece3): lock, design, bench (12 runs), coverage, mutants,
gatesim, equivalence, structure, crossings, placement, macros and grid
pass, and size is open (85,597 cells against 57,000). Mutants: 27 of 30
and 15 of 20 caught; survivors 5 (the request crossbar's winner
decrement), 12 (a table copy entry bit) and 26 (a reply priority mask
bit) are listed, with no better test yet. The bench runs took 54 s in
Verilator, over sign-off's 40 s guide.

The top on C4a
--------------

With the wider margin the top's timing run (S13, 63 minutes at
``-j 3``) passes at every corner and mode. The worst setup path is still
group 0's ``ht_out`` into the packer, now with room::

  PASS  slack        36 of 36 items passed, 3793 s
  figures: period_ns=1.111 setup_slack_ns=0.01061 hold_slack_ns=0.011347

.. list-table::
   :header-rows: 1

   * - figure
     - C4 (S12)
     - C4a (S13)
   * - setup at SS, func
     - -9.1 ps, 8 endpoints
     - +10.6 ps
   * - hold at FF
     - +11.3 ps
     - +11.3 ps
   * - flow's setup after the routed repair
     - +9.6 ps
     - +9.9 ps

The checks that read the routed netlist ran again on C4a (S13a):
equivalence, gate-level runs, rtl (65 of 89,449 points on random
cycles), structure, placement, macros, grid and LVS pass. Flat timing of
C4a with every group in place (FT4, from S13 and S11) passes: func
setup +7.8 ps at SS on an ``l2_data`` port path, where sign-off reads
+10.6 ps on its worst path, and hold +11.3 ps at FF in both modes. Group
7's last chain output, which FT3 read at -1.8 ps on C3a, no longer
limits. The port-clock check passes (worst offset 38.9 ps against 50),
and so do our own floorplan, scan shift, reset-X and SLVT checks (top
20.6% of its own cells, 10.0% over the whole design).

The lane group's record run (S11a, ``--only size,placement,routing,
constrained,bench,slack --record``) passed those checks but size and
wrote runs/signoff.csv anew. The group's power figure there is still
S9's, since power was not among the checks.

The top's levels, power, drop and routing on C4a
------------------------------------------------

The levels, power and IR checks (S13b) stop as before on the command's
version 1.6d, so the ``tool:`` rows stay, and levels stays open because
the group's whole run says FAIL (on its record alone)::

  OPEN  power        0 of 1 items passed, 1252 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
  OPEN  levels       0 of 1 items passed, 0 s
          fail lane_group: build/signoff/lane_group/report.json says FAIL

Our own static drop on S13b's instance powers (I3, ``make ir-dcmp``)
stands in: 420.9 mW in all, 388.9 mW of it the eight groups at S11's
power, and at the bump array the top drops 0.49% on VDD and 1.17% on
VSS, so with the group's 0.38% the levels add up to 1.55% against 3%
(estimates). The bump sources were written again for the wider die.

The top's routing check (S13c, 55 minutes at ``-j 2``) passes, the
first time that it has ended at the top::

  PASS  routing      5 of 5 items passed, 3316 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Its first pass found markers again (254 distinct ones on one gcell grid
of the check's own, end-of-line and spacing on M1 to M7, like those that
S10e had found on C3a), and its second pass on a coarser grid found 158,
none of them at the same place. They follow the grid and not the
layout, and the verdict does not count them. The router counts no
violation.

Not run in that round: the top's DRC (S6 had passed it on C1) and its
timing audit (sdc, exceptions, clocks, constrained; S10a had passed it
on C3a in 281 minutes). Both ran on the rebuilt C4a (below). A whole top
run was not made, and ``make signoff`` did not run as one command.

The lane group's whole run again (S14)
--------------------------------------

With the record written anew, the group's whole run on C4 (S14, 50
minutes at ``-j 8``) ends OPEN with every check passing but size::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF OPEN lane_group (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures are S11's. The top's levels check (S13b) read S11's report,
which said FAIL; with S14's it would still be open, since it asks for a
group run that says PASS.

The rebuilt C4a and the rest of the top's checks
------------------------------------------------

The build folder was empty at the start of this round, so both levels
were built again with ``make gds-lane_group views-lane_group gds-dcmp``
at 8 threads. From synthesis to the top's GDS this took 18 minutes, and
the flow's figures are C4's and C4a's: 88,999 and 85,827 cells from
synthesis, the group at +41.8 ps setup and +4.9 ps hold after its routed
repair, the top at +9.9 ps and +11.9 ps, and the same die. The group's
whole run on the rebuilt layout (S18, at ``-j 4`` beside the top's runs)
ends as S14 did, and its record check passes on the figures that S11a
wrote::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF OPEN lane_group (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's DRC (S17, 188 minutes at ``-j 6``) passes, the first time
since C1::

  PASS  drc          3 of 3 items passed, 11280 s
          note: the deck ran on 788 of the die's 3939 windows; --seed draws others
          note: 615558 markers lie in 14 rules that stock blocks break too, and are not judged

The timing audit (S15: sdc, exceptions, clocks and constrained, at
``-j 2`` beside the other runs) did not end. Its func audit ran from the
second hour to the third, and the build machine stopped during the shift
audit, which ended every run and emptied the build folder; its log and
reports were lost with it. Its timing session at the slow corner had
written setup +10.6 ps on the same path as S13 before that.

The build folder was empty again at the start of the next round, and
both levels were built anew from the same sources in 22 minutes, with
the same figures. The audit then ran alone at ``-j 12`` (S21, 105
minutes) and passes at the top for the first time since C3a; its timing
sessions read setup +10.6 ps at the slow corner and hold +11.3 ps at the
fast one, as S13 did::

  PASS  exceptions   3 of 3 items passed, 6304 s
  PASS  constrained  19 of 19 items passed, 6305 s
  PASS  clocks       10 of 10 items passed, 6305 s
  PASS  sdc          20 of 20 items passed, 6306 s

Beside it, the lane group's whole run on the layout built again (S22,
``-j 3``) ends as S14 and S18 did::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF OPEN lane_group (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The power and drop checks (S16) were tried again and stop as in S13b,
on the same entry, after 40 minutes::

  OPEN  ir           0 of 1 items passed, 2401 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The levels check (S19) reads S18's report, which says OPEN, so levels
stays open. Antenna is not applicable, because the kit has no antenna
rules. The goals check needs the bench's figures from the same run, so it
failed there on a missing figure (``this run measured no figure
bench_out_bytes_per_cycle``) and passes with the bench beside it (S20,
15 of 15 bench items, 12.43 bytes a cycle on the workload against the
goal of 12).

The top's mutant check alone (M4, 19 minutes at ``-j 3``) drew the same
50 mutants as S12a and left the same eight survivors. Each was then run
in its unit's bench, and the verification plan (Surviving mutants of the
top) gives the outcome: unit scenes now catch six, and two change nothing
that the documents define at their unit's ports.

The extraction difference
-------------------------

Sign-off reads group 0's ``ht_out`` path into the packer about 30 ps
slower than the flow. On the rebuilt C4a the same path was timed in
scratch timer sessions with sign-off's own constraints, once on the
flow's parasitics and once on sign-off's. Sign-off's parasitics add
16.5 ps to the launch clock at the group's pin, 24.2 ps to the data
path and 12.2 ps to the capture clock, so the slack falls by 28.5 ps.
Every extra picosecond sits on a stage that drives a long top-level
wire (the clock trunk's buffers and the route's inverters, 2 to 4 ps
each).

The two extractions give these nets nearly the same resistance but 3
to 9% more capacitance at sign-off:

.. list-table::
   :header-rows: 1

   * - net
     - flow: C (fF), R (ohm)
     - sign-off: C (fF), R (ohm)
   * - ``net52166`` (route to the packer)
     - 16.01, 976.6
     - 16.83, 983.1
   * - ``net56032`` (route to the packer)
     - 10.97, 793.3
     - 11.97, 798.3
   * - ``clknet_3_0_0_clk`` (clock trunk)
     - 13.67, 1,340.4
     - 14.04, 1,345.9

The flow's router extracts with the kit's cut resistances already in
place, and extracting again from the DEF, as sign-off does, or with
sign-off's corner settings gives the flow's numbers for these nets exactly. The
difference therefore lies in the extractor itself: sign-off runs
OpenROAD's, and the flow the router's own (tools/README.rst names it).
The routed repair's 30 ps margin on the registers fed by the groups
stands in for it. The hand-off SPEF is the flow's, so an integrator
should expect a top path on long wires to read a few percent slower in
sign-off's extraction. Moving the flow's final extraction to OpenROAD
would change the routed repair and so the layout, and was not done in
this round.
