Sign-off runs of the first full pass
====================================

Each level was run through the whole of ``signoff run`` on its routed
layout, the lane group first. A run reports every check as it ends, and
``build/signoff/LEVEL/report.json`` keeps the figures. The lines quoted
below are from those reports.

Lane group on R2 (run S0, RTL ea44a80)
--------------------------------------

This run took 85 minutes and ended ``SIGNOFF OPEN``. Placement, size,
structure, grid, LVS, crossings, macros, equivalence, electrical,
parasitics, slack, corners, routing and DRC passed, with setup +38.7 ps
at SS and hold +11.2 ps at FF. The workload run still missed its
throughput figure (9.07), so coverage, mutants, power and IR drop could
not be judged. Two checks failed for reasons of their own::

  fail final/test=history: fails from seed2, ones: %Error: refill_router.v:862: Assertion failed in
    dcmp_tb.dut.u_router.refill_bound: refill bound missed at cycle 2501774636
  note: 17 registers of the RTL have no partner: u_copy_engine.item_copy[29][0], u_copy_engine.item_prime[27][0], ...
  note: 17 registers of the final netlist have no partner: u_copy_engine.item_copy[10], u_copy_engine.item_copy[19], ...

The gate-level runs start from random values or all ones, and the refill
router's DR-5 assertion fired before reset had reached the router, on a
cycle counter that no reset had cleared yet. The assertion now waits
until the router's reset has been low once (4bd0161). The RTL check
paired registers by name, and the copy engine's four arrays of 1-bit
item flags came out of synthesis without the bit index that the RTL
reader gives them, so 17 of them found no partner and 947 next states
differed through them. The four flags now share one 4-bit word a slot
(8f1e8f0), which is the same logic under names that pair.

Lane group on F1 (run S1, RTL 34cc93a, source forwarding)
---------------------------------------------------------

The group of run F1 went through the whole run with the flow's database
as routed before the top's repair margin of 240287d, which does not touch
the group. It took 105 minutes beside the top's run and ended
``SIGNOFF FAIL``, but every failure but one was either a pending row that
the run showed to be passing now, or a time-out.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - bench
     - pass, 10 items
     - 12.29 output bytes a cycle on the standard workload
   * - coverage
     - pass
     - lines 99.9%, branches 99.6%
   * - mutants
     - pass
     - 86.7% caught, 90.0% of the control mutants
   * - gatesim
     - pass, 14 items
     - every run on the synthesized and the final netlist
   * - rtl, equiv
     - pass
     - one compare point of 50,838 rests on 20,000 random cycles
   * - slack, corners, electrical, parasitics
     - pass
     - setup +36.5 ps at SS, hold +11.7 ps at FF (func); shift setup +7.49 ns
   * - power
     - pass
     - 48.2 mW, of which 33.3 mW the six SRAMs (estimate: typical-only SRAM view)
   * - ir
     - pass
     - 0.58% (4.1 mV) static drop, against the group's 1% (estimate, as power)
   * - drc, lvs, routing, grid, placement, macros, crossings
     - pass
     - no violation; 65 of 325 windows checked by the deck
   * - structure
     - fail
     - ``hw_rec_in_word[2:0]`` unread and not listed
   * - sdc, exceptions, clocks, constrained
     - error
     - the timing audit had not finished after 60 minutes
   * - size
     - open
     - 85,562 cells against 72,000
   * - record
     - open
     - no row in runs/signoff.csv

The structure failure has the same cause as the write's unread word bits,
and those three inputs are now listed with that reason (917b488). The
audit ran while the top's sign-off and two other layout jobs loaded the
machine, and it is now given three times the time (patience 3). A rerun of
those five checks alone was started on the same layout (S1a below).
The pending rows of rtl, gatesim, power, mutants and IR drop went, since
each now passes.

Top on F1 (run S2)
------------------

The top's whole run was started on the F1 top as routed before the repair
margin of 240287d (the flow's own setup +0.3 ps at SS, hold +10.3 ps at
FF). It passed design, structure, bench (12 items, 71 s of simulation),
coverage, equivalence and placement in its first 19 minutes, and
reported the size miss (82,828 cells against 57,000). The machine then ran
out of memory beside the group's run and the operating system stopped
the run's main process (15 GB) during its mutant proofs, so the run left
no report. Its mutants, gate-level runs, power, IR drop, DRC, LVS, the
timing checks and the levels check were not reached. A second run, of the
layout and timing checks alone, is recorded below as S2a.

Reruns on F1 (S1a, S2a)
-----------------------

Two partial runs followed on the same layouts, each alone in its output
folder. The lane group's structure check passes with the record's word
bits listed (S1a). Its timing audit (sdc, exceptions, clocks,
constrained) ran again with patience 3, but after 30 minutes the audit of
the functional mode at SS was still writing its table, more slowly than
in S1, and the audit was left running when this was written. Those four
checks stand in signoff/pending with this reason.

The top's layout and timing checks alone (S2a) passed structure and
reported the same size miss. Its crossings check found the groups'
``er_fail`` unclocked, since the group ties that CRC flag low in the base
revision and its timing model has no arc to it::

  fail unlisted/func: 8 crossings with no [[crossing]] entry: u_group0.er_fail (asynchronous)
    to u_control.group_failed (clk), ...

The flag is now listed as a static crossing with that reason, and a run
of the crossings check alone then passed (3 of 3 items). S2a's grid,
parasitics and timing sessions of the top were still running when this
was written, so the top has no sign-off slack yet. Its flow figures are
those of F1 (runs/top_route.rst).

Clean checkout (C1) and the lane group's run S3
-----------------------------------------------

Both levels were built again from a clean checkout of 524ecd9 with
``make gds-lane_group views-lane_group gds-dcmp`` (run C1). Each stage
gave the same figures as F1: the lane group 85,867 cells from synthesis,
setup +27.3 ps and hold +12.1 ps after the routed repair, 16 tracks over
the adjusted capacity at global route and no router violation; the top
setup +10.5 ps, hold +10.3 ps, 3,942 tracks over and no violation. The
group took about 6 minutes from synthesis to GDS, and the top 23 minutes
from the group's views to its GDS beside the group's sign-off run.

The lane group's whole run on C1 (S3, ``signoff run -j 6 --record``)
took 108 minutes
and ended ``SIGNOFF FAIL``, where every failure was a pending row that
the run showed to pass now::

  FAIL  sdc          20 of 21 items passed, 6071 s
          fail pending/*: nothing fails under the pending row lane_group:sdc: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          note: 13 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL lane_group (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions, record; open: size

The timing audit, which S1 and S1a had not seen finish, ran in about 80
minutes in one session for each mode at SS. It walks the group's 1,135
ports one at a time, before and after the exceptions, at a few seconds a
port on this netlist. Its four rows and the record row left
signoff/pending, and runs/signoff.csv holds the run's figures. The group
now has one open item, its size (85,562 cells against 72,000).

A whole run of the top (S4a) was started beside S3 once the group's
timing sessions had ended. After 15 minutes the machine ran out of memory
in the top's mutant proofs (its main process at 16.5 GB and two proofs at
10 and 5 GB, beside S3's 17 GB), and the kernel stopped the top's run,
which left no report. The top's run was started again once S3 had ended
(S4, below).

.. list-table::
   :header-rows: 1

   * - check
     - S3
   * - bench, coverage
     - pass: 12.29 output bytes a cycle; lines 99.9%, branches 99.6%
   * - mutants
     - pass: 90.0%, control 90.0%; five survivors (below)
   * - gatesim, rtl, equiv
     - pass; one compare point of 50,838 rests on 20,000 random cycles
   * - slack, corners, electrical, parasitics
     - pass: setup +36.5 ps at SS, hold +11.7 ps at FF (func); shift
       setup +7.49 ns
   * - clocks
     - pass: latency 283 ps at SS, skew 28 ps, port registers within
       14 ps of their mean
   * - sdc, exceptions, constrained
     - pass
   * - power, ir
     - pass: 48.2 mW, 0.58% static drop (estimates: typical-only SRAM
       view)
   * - drc, lvs, routing, grid, placement, macros, crossings, structure
     - pass; the deck ran on 65 of 325 windows
   * - size
     - open: 85,562 cells against 72,000

The mutant check drew five mutants that the bench does not catch: bit 33
of the history unit's ``record_valid`` stuck at 0 in its set term, the
second-answer condition at history_unit.v line 443 stuck at 0, bit 4 of
an address of the copy engine's ``entry_retry`` writes inverted, the copy
engine's ``merge`` stuck at 0, and the reset of the history unit's
``retire_index`` removed. Each needs a better test (doc/verification.rst).

Our own checks on C1's final layouts passed: scan shift through all 16
and 160 chains (the group's 1,035 to 1,041 flops, the top's 831 to
1,041 through the groups), every control output known after reset at
both levels, SLVT 6.7% in the group, 18.9% in the top's own cells and
8.6% over the whole design, and the floorplan targets of both levels
once the check allowed the top's channels the track period that
place_macro moves a group by (9.900 and 10.044 um against 10).

Top on C1 (run S4)
------------------

The top's whole run on C1 (``signoff run -j 6 --record``) was started
alone once S3 had ended. It was stopped after 195 minutes, with the
timing audit, the DRC windows, power and IR drop still going, so it has
no verdict. What it had reported:

.. list-table::
   :header-rows: 1

   * - check
     - S4
   * - lock, design, structure, placement, grid, macros, crossings
     - pass
   * - bench, coverage
     - pass: 12 runs, 66 s of simulation in all
   * - gatesim, rtl, equiv
     - pass; 67 of 86,263 compare points rest on 20,000 random cycles
       (the prefix-sum unit's code registers)
   * - mutants
     - error: the bench fails with no mutant switched on (below)
   * - size
     - open: 82,828 cells against 57,000
   * - slack, corners, electrical, parasitics
     - pass: setup +4.7 ps at SS, hold +10.5 ps at FF (func); the groups
       are timed by their Liberty views

The slack of each timing session:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - +4.7
     - +28.0
   * - func TT
     - +109.2
     - +18.6
   * - func FF
     - +153.3
     - +10.5
   * - shift SS
     - +7,067.9
     - +28.0
   * - shift TT
     - +7,308.8
     - +18.6
   * - shift FF
     - +7,428.7
     - +10.5

The worst setup path runs from group 3's ``hw_rec_out_valid`` through
the record network's priority logic into
``u_crossbar.u_record.g_dest[1].priority_mask[7]``, against the flow's
+10.5 ps after its routed repair. The worst hold path at FF is a
report FIFO's entry shift in the refill router. The worst slew is 228 ps
against a limit of 320.

The mutant check reads the whole RTL with Yosys, writes it out as a
netlist, and simulates the bench on it with Verilator. With no mutant
switched on, the workload run already failed::

  ERROR cycle 643: tile 0 beat 0: got addr 00000200000 strb ffffffff data e6000000e6000000...,
    expected addr 00000200000 strb ffffffff data e6fd3c82e6fd3c82...

Replacing the spine's modules one at a time by their Yosys-written form
found the table builder. Its stage-2 fill writes each decoded entry into
a 16-bit part-select at the position given by the count of earlier
symbols. Yosys writes that out as a 64-bit select with a negative base
from a 16-bit wire, and Verilator reads a partly out-of-range select
wrong (the in-range bits land at position 0), so slots 1 to 3 of each
group of four entries read 0 and decode as literal 0. Yosys's own
evaluation and Icarus read the same netlist right, and the same fill
written at four fixed positions passes. The item stands in
signoff/pending as a fault of the check's tools, and the RTL is left as
it is for this pass.

Flat timing of C1 across the hierarchy was started beside S4 and
stopped after 17 minutes: its first session held 21 GB while still
reading the nine extractions, and the machine's free memory had fallen
to nothing. On the lane group alone it gives sign-off's slack exactly
(setup +36.5 ps, hold +11.7 ps).

Top on C1 again (runs M1, S5a and S5)
-------------------------------------

Sign-off 1.6d asks for every ``tool:`` row to be tried again, so the top's
mutant check ran alone first (M1, ``--only mutants``). It wrote the same
netlist as in S4, line for line, and with no mutant switched on every one
of the nine bench runs failed, not only the workload run that the report
quotes. The row stays, and the own mutant run of the spine now stands in
for it (``runs/spine_mutants.rst``).

The whole run was then started alone (S5a). After 25 minutes, with bench,
equivalence and coverage passed, its main process (20.7 GB) was stopped
by the operating system: two mutant proofs (9.7 and 8.7 GB) and a timing
session (up to 11 GB) were running beside it, and the machine's 47 GB ran
out. So the top's whole run at ``-j 6`` needs more than 47 GB at its peak.
The machine was given 24 GB of swap, and the run was started again with
the same command (S5).

S5 reported these checks before this was written, 4 hours 38 minutes in.
Every figure that S4 had reached came out the same.

.. list-table::
   :header-rows: 1

   * - check
     - S5
   * - lock, design, structure, placement, grid, macros, crossings
     - pass
   * - bench, coverage
     - pass: 12 runs, 68 s of simulation in all
   * - gatesim, rtl, equiv
     - pass; 67 of 86,263 compare points rest on 20,000 random cycles
   * - mutants
     - open (tool row): every bench run fails with no mutant on
   * - size
     - open: 82,828 cells against 57,000
   * - slack, corners, electrical, parasitics
     - pass: setup +4.7 ps at SS, hold +10.5 ps at FF (func), shift
       setup +7,067.9 ps at SS; the groups are timed by their views
   * - power, ir
     - error: ``power.macro_mw: fakeram_256x64 must be a macro of the
       layout, with a power above zero``
   * - drc
     - all 780 windows run, result not yet reported (below)
   * - routing, lvs, sdc, exceptions, clocks, constrained, levels
     - not yet reported

The power step had already computed the top's own cells at 30.6 mW on the
workload's activity (its instance table, at the typical corner) when the
check refused the specification's 3 mW entry for the SRAM, since no SRAM
is a macro of the top's layout. The command's notes on levels ask for the
memory's macro at both levels and count each group with its own run's
power, so this is taken as a fault of the command, and both checks stand
in signoff/pending with a ``tool:`` reason. With no top drop, the two
levels' drops are not summed against 3%.

The DRC windows held 605,147 markers when they had all run. Most are of
the classes that the group's own clean run (S3) also has, since the top's
GDS holds eight groups. Four classes are new at the top: V7.M8.AUX.2
(163,269) and V6.M7.AUX.2 (71,978), rules of the vias between M6 and M8,
and GATE.S.1 (528) and LIG.LISD.S.7 (88). Nearly all of the last two lie
within 3 um of the groups' edges that face the spine (y of 121 and
256 to 259 um). The command's notes on ASAP7 say that drc fails only on
rules that stock blocks do not break, and they point to that list. All
fifteen classes of S5's markers are on it: the via rules of the
platform's supply grids (V2.M3.AUX.2 to V7.M8.AUX.2), the wire rules
that the technology LEF does not give the router (M4.S.3 to M5.S.5), and
the kit's cells and their abutment (GATE.S.1, LIG.LISD.S.7, LIG.S.4-5,
GATE.ACTIVE.S.4, V0.S.1, M1.S.2). So none of them is judged, and the top
needs no change for them. S6 gives the check's verdict (below).


Top on C1, third whole run (S6)
-------------------------------

S5 was stopped about five hours in, during its functional timing audit,
when the machine's session ended. S6 ran the same command on the same
layout, alone on the machine with 24 GB of swap, at ``-j 10`` where S5
had ``-j 6``. The lowest free memory
was 2 GB, 21 minutes in, while two equivalence proofs of 10 GB each ran
beside the run's own 17 GB; swap was not touched. The extra jobs took
placement from 168 minutes to 38 and the DRC windows from about 3.5
hours to 2.2. The timing audit, which runs one session at a time on one
thread, began after 3 hours 44 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - S6
   * - lock, design, structure, placement, grid, crossings, electrical,
       parasitics, corners
     - pass
   * - bench, coverage, gatesim, rtl, equiv
     - pass (12 bench items, on the bench before the status_hold run)
   * - slack
     - pass: func setup +4.7 ps at SS and hold +10.5 ps at FF, shift
       setup +7,067.9 ps at SS and hold +10.5 ps at FF
   * - lvs
     - pass: the GDS's metal and vias traced to every cell's pins; the
       groups are traced to their pins and not checked inside
   * - drc
     - pass: 605,147 markers, all in the 15 rules that stock blocks
       break too; the deck ran on 780 of the die's 3,900 windows
   * - size, mutants, power, ir
     - open, each on its pending row
   * - sdc, exceptions, clocks, constrained (the timing audit), routing,
       macros, levels
     - not reported when this was written (below)

The functional audit at SS took 80 minutes in one session on one thread,
and the shift audit began 5 hours 4 minutes into the run, with routing,
macros and levels still to come. S5 had spent about 75 minutes on its
shift audit. So the top has no verdict or
record row from S6 yet either. A whole run of the top now fits in the
machine's memory, but at about six hours it is longer than what is left
of a session, whose end stops every run.

Flat timing and static drop of our own on C1 (runs FT1 and I1)
--------------------------------------------------------------

Flat timing now runs its sessions in the place-and-route tool's timer
(tools/README.rst), which reads the whole top with its eight groups in
81 s and 3.8 GB a session, where the first try in OpenSTA had held 21 GB
and not finished reading. FT1 took the final netlists and parasitics of
S3 (lane group) and S6 (top, the same C1 layout as S5). Every session
passes.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - flat slack (ps)
     - top's sign-off (ps)
     - worst flat path
   * - func, setup at SS
     - +4.7
     - +4.7
     - ``u_group3/u_copy_engine.hw_rec_out_valid`` to
       ``u_crossbar.u_record.g_dest[1].priority_mask[7]``
   * - func, hold at FF
     - +5.7
     - +10.5
     - ``l2_ready`` to ``u_packer.u_l2.out_valid``
   * - shift, setup at SS
     - +7,023.4
     - +7,067.9
     - ``u_group6/hr_req_in_source_q[1]`` to ``scan_out[109]``
   * - shift, hold at FF
     - +5.7
     - +10.5
     - as in func

The setup path is the one that sign-off reports, at the same slack. The
two lower figures are port paths. Their input and output delays count
from a reference register's clock arrival, and this timer takes that
register's early arrival for a setup check, where OpenSTA took the late
one (39.5 ps apart on the group's worst shift path). Sign-off reads the
hold path from ``l2_ready`` at +16.2 ps, 10.5 ps above the flat figure,
and its own worst hold, +10.5 ps, is on a scan input inside the refill
router in both modes. On the group alone the flat run reads +36.2 ps of
setup and +11.7 ps of hold, against sign-off's +36.5 and +11.7. The port-register clock check on FT1's
arrivals passes: the top's registers on every group's ports are clocked
within 50 ps of their group's mean, the worst 41.6 ps early at SS (group
4) and 31.6 ps late at FF (group 2). 309 clock gates on port paths are
left out of it. 425 drivers in the flat top have no parasitics.
``make flat-timing`` itself still ends in failure, because it compares
with the top's report, which S6 writes only at its end. The sign-off
column above is read from S6's timing reports.

The static drop of our own (``make ir-dcmp``, run I1) stands in for the
top's power and IR checks. It takes every instance's power from the
instance table that S6's power step wrote on the workload before the
check stopped (30.5 mW for the top's own cells at the typical corner),
each group at its own run's 48.2 mW (S3), and the grid's resistances
from the platform's wire settings, M8 and M9 at M7's figure. The mesh is
fed at the specification's bump array. On the lane group, fed at its M6
pins, the same script reads 4.45 mV on VDD and 4.59 mV on VSS (0.66%)
where sign-off reads 4.07 mV (0.58%), so it reads somewhat high there.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - limit
   * - top (I1, own)
     - 416.5 (386.0 in the groups)
     - 8.38 mV, 1.20%
     - 9.16 mV, 1.31%
     - 2.0%
   * - lane group (S3, sign-off)
     - 48.2
     - 4.07 mV, 0.58% (worst rail)
     -
     - 1.0%
   * - both levels added
     -
     -
     - 1.89%
     - 3.0%

The worst VDD point is at the pins of group 5 in the north row. With
the groups alone and no top cell, the drop was the same to 0.01 mV, so
the top's own cells hardly load the mesh. Both figures are estimates,
since the groups' power rests on the SRAM's typical-only view. The
session took 2 minutes and 2.8 GB. The script was seen to fail on a
missing session command, on an instance that the layout lacks, on a
limit that the layout misses, and, in its unit tests, on an unreadable
power, a voltage line it cannot parse, missing wire settings and a DEF
without straps.

Clean build C2, its routed repair and the lane group's run S7
-------------------------------------------------------------

The machine's build folder was empty at the start of this round, so both
levels were built again with ``make gds-lane_group views-lane_group
gds-dcmp`` on the table builder's fixed-position fill (09b62d8, the RTL
change that the top's mutant check called for). The lane group took 7
minutes from synthesis to its views and came out as in C1: 85,867 cells
from synthesis, setup +27.3 ps at SS and hold +12.1 ps at FF after the
routed repair, no router violation. The top took 16 minutes from the
views to its GDS. Its synthesis gave 83,503 cells, and its routed repair
ended at -4.6 ps at SS (C2), where C1's had ended at +10.5::

  Startpoint: l2_ready (input port clocked by clk)
  Endpoint: u_packer.u_l2.tile_sent[1]$_DFFE_PP_
    l2_ready -> input43472 -> hold72253 -> hold72254 -> hold66393 -> remap51338 ...
      -> u_packer.u_l2._1850_ -> hold58659 -> hold58660 -> hold58661 -> tile_sent[1]/D
                                 -4.6   slack (VIOLATED)

Six hold buffers from the earlier stages sat on this path, 45 ps of it
at SS, while its hold at FF had 50.8 ps and every l2_ready endpoint at
least 24.9 ps. The tree had moved since those buffers went in. The
routed repair (flow/eco.tcl) now first takes out each hold buffer on a
path within 10 ps of setup whose path keeps more than 10 ps of hold
without it, using the buffer's own delay at FF. On C2's top that took
39 of the 56 hold buffers on 75 paths, and setup came to +5.1 ps.

The next paths were two clock gates' enables: the L2 output gate, at the
far end of the reset from the west edge (+6.3 ps), and the prefix unit's
send gate (+9.1 ps). Flat timing across both levels, from sign-off's
extraction of that layout, read the first at -13.6 ps, because its port
budgets count from the mean arrival of all registers, the groups'
included. The repairs leave clock gates alone, so the routed repair now
gives a gate whose enable is within 20 ps of setup its SLVT flavour,
which has a shorter setup time. The margin is twice the repair's because
the repair's wires read these enables about 5 ps better than the routed
ones (11.0 against 6.3 ps). The L2 output gate gained 15 ps and the send
gate 3.6 ps. This layout is C2a.

.. list-table::
   :header-rows: 1

   * - top after the routed repair
     - C2
     - C2a
   * - worst setup at SS (flow)
     - -4.6 ps, l2_ready to the skid stage
     - +5.1 ps, group 7's last chain to ``scan_out[127]``
   * - L2 output gate enable
     - +6.3 ps
     - +21.5 ps
   * - hold at FF
     - +10.2 ps
     - +10.4 ps
   * - hold buffers added by the repair
     - 5,062
     - 5,050 (39 taken out first)

The new worst path is a chain output, which carries no data in the
functional mode and is timed there with a token budget of 100 ps. It
crosses the die from group 7 in 22 inverters. The lane group has no
path or gate that either step touches, and its layout is unchanged.

The lane group's whole run on C2 (S7, ``signoff run -j 6 --record``)
took 100 minutes and ended ``SIGNOFF OPEN``, open only on its size::

  OPEN  size         1 of 2 items passed, 137 s
          fail cells: 85562 cells (at most 72000), buffers and ties aside; 48000 planned
  SIGNOFF OPEN lane_group (not signed off): 26 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal S3's, and runs/signoff.csv did not change: setup
+36.5 ps at SS and hold +11.7 ps at FF, port registers within 14 ps of
their mean, 48.2 mW and 0.58% of static drop (estimates on the SRAM's
typical-only view), lines 99.9% and branches 99.6%. The mutant check
passed at 86.7% and 90.0% where S3 had 90.0% and 90.0%: the first draw's
mutant 25 (``u_history_unit.record_valid[62]`` held at 0 as the
condition of the older-entry mask) now survives. S3 ran the bench before
the error cases got their code-16 overrun and the new runs status_hold
and long_codes. Which change of the bench lost that catch was not
looked into. It is listed in the verification plan with the others.

Our own checks on C2a's final layouts pass: the floorplan targets of
both levels, scan shift through all 16 and 160 chains (835 to 1,041
flops), every control output known after reset, SLVT 6.7% in the group,
18.4% in the top's own cells and 8.5% over the whole design, and the
group's own static drop of 0.66% (VSS) against sign-off's 0.58%.

The top's partial run S8 and flat timing FT2 on C2a
---------------------------------------------------

A whole run of the top on C2a (S8, ``signoff run -j 8 --record``) was
started and then stopped with the machine, about two hours in, so it has
no verdict. Before that it reported size open at 83,275 cells against
57,000, and design, structure, bench (14 items), equivalence, coverage,
placement, the gate-level runs, grid, RTL, and for the first time at the
top the mutant check (2 of 2 items), LVS (67 minutes) and the macro
check (72 minutes), each passing. Slack, DRC, power, drop, routing, the
timing audit and levels had not reported.

Flat timing of C2a (FT2), from S8's netlist and parasitics and S7's,
failed: setup -2.4 ps at SS in the functional mode (group 7's last chain
to ``scan_out[127]``) and hold -12.0 ps at FF on 18 endpoints (TNS
-131 ps), from ``l2_ready`` to ``u_packer.u_l2.out_valid``, where the
top's own timing read +9.0 ps. The port budgets of the flat run counted
from the register nearest the mean clock arrival of every register in
the design, the eight groups' included (a register of group 7), while
the top's sign-off, which sees the groups as macros, counts from the
mean of the top's own registers (a crossbar register). C1's flat run
(FT1) had read +5.7 ps on the same path, with the hold buffers on the
``l2_ready`` trunk that C2a's repair took out.

Clean top builds C3 and C3a, and flat timing FT3
------------------------------------------------

Both levels were built again from an empty build folder. The lane group
came out as in C2, bit for bit from its routed repair on. The top was
first built with its routed repair asked to keep 25 ps more of hold on
every input (C3), the gap that FT2 showed. That failed: the hold buffers
on the ``l2_ready`` trunk then stayed, setup ended at -18.9 ps (from
``l2_ready`` through four hold buffers of 90 ps to
``u_packer.u_l2.tile_sent[11]``), and the hold repair still left 17 input
paths short (-12.5 ps at ``u_prefix.ro_base_n[0]``), so those ports'
window has no room for both. The change was taken back, and the top was
built again (C3a), with the same figures as C2a: setup +5.1 ps at SS,
hold +10.4 ps at FF, 144,807 placed cells.

The gap lay in the flat run's reference, not in the layout. Flat timing
now counts the top's port budgets from the same register as the top's
sign-off: each time the constraints source the sign-off command's SDC
helper, the helper's list of registers is given a filter that leaves out
every register inside a group instance. On C3a (FT3, from the top's
partial run S10 and the group's run S9):

.. list-table::
   :header-rows: 1

   * - mode and check
     - flat (ps)
     - top's sign-off (ps)
     - worst flat path
   * - func, setup at SS
     - -1.8
     - +1.2
     - ``u_group7/hr_req_in_mask_q[0]`` to ``scan_out[127]``
   * - func, hold at FF
     - +8.3
     - +9.0
     - ``l2_ready`` to ``u_packer.u_l2.out_valid``
   * - shift, setup at SS
     - +6,987.2
     - +7,041.9
     - as in func
   * - shift, hold at FF
     - +8.3
     - +9.0
     - as in func

The hold path now reads as the top alone does, 0.6 ps below sign-off.
The one miss is group 7's last chain output in the functional mode,
where that port carries no data and is timed against a token budget of
100 ps: flat, with the group's own cells and wires, it reads -1.8 ps,
where the routed repair read it through the group's timing view at
+5.1 ps. Sign-off's worst setup path (+1.2 ps) is another one, below. The chain
output stays a miss of the flat check. A fix would be a setup margin on the chain outputs in the top's
routed repair, or a later launch in group 7's last chain; neither was
tried in this round.

Our own checks on C3a's final layouts pass as on C2a: the floorplan
targets of both levels (spine 135 um, lane group utilization 61.7%
routed), scan shift through all 160 chains of the top, the groups' 128 among
them (835 to 1,041 flops), and through the group's own 16, every control
output known after reset at both levels, and SLVT 6.7% in the group, 18.4% in the top's own cells and
8.5% over the whole design.

The lane group's whole run on C3 (S9, ``signoff run -j 5 --record``)
took 118 minutes, beside the top's build and its first partial runs, and
ended as S7 did::

  SIGNOFF OPEN lane_group (not signed off): 26 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals S7's, and runs/signoff.csv did not change: setup
+36.5 ps at SS, hold +11.7 ps at FF, 48.2 mW and 0.58% of static drop
(estimates on the SRAM's typical-only view), lines 99.9% and branches
99.6%, mutants 86.7% and control mutants 90.0% with the same survivors.

The top's checks on C3a (S10 to S10e)
-------------------------------------

A whole run of the top takes about six and a half hours here, and a
working session ends before one can finish once both levels are built.
The top's checks therefore ran on C3a as partial runs side by side, each
with its own output folder. Together they name every check of the
top's configuration. That is no sign-off: ``signoff run --only`` ends
PARTIAL.

.. list-table::
   :header-rows: 1

   * - run
     - ``--only``
     - result
   * - S10, ``-j 4``, 146 minutes
     - slack, corners, electrical, parasitics
     - pass: func setup +1.2 ps at SS, hold +9.0 ps at FF; shift setup
       +7,041.9 ps at SS, hold +9.0 ps at FF; the groups are timed by
       their views
   * - S10a, ``-j 2``, 281 minutes
     - sdc, exceptions, clocks, constrained
     - pass, the first time at the top: 120,290 timed endpoints, 2
       exceptions and no excepted endpoint; the functional audit took 69
       minutes and the shift one about 70, one after the other, after
       the timing sessions
   * - S10b, ``-j 5``
     - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       structure, crossings, placement, macros, grid (and rtl, routing,
       lvs, not reported)
     - pass but size, which is open (83,275 cells against 57,000); the
       bench's 14 items; mutants 26 of 30 and 15 of 20, the survivors of
       run M3; 22 gate-level items. The operating system stopped the
       run's main process (16.4 GB) after 62 minutes, when the five
       runs together had filled the machine's 47 GB and much of its
       24 GB of swap, before rtl, routing and LVS had reported
   * - S10c, ``-j 6``
     - drc
     - no verdict: stopped after 104 minutes with 191 of the 780 windows
       run, to leave the memory to S10e; at its rate of about 3.6
       windows a minute it would have ended after the working session's
       landing
   * - S10d, ``-j 2``, 54 minutes
     - levels, power, ir
     - open, each on its pending row: power and ir stop on the
       specification's SRAM entry as in S5 and S6, on the command's
       version 1.6d; levels reads the group's S9 report, which says OPEN
   * - S10e, ``-j 3``
     - rtl, routing, lvs
     - rtl passes, with 70 of 86,275 compare points on 20,000 random
       cycles; LVS passes, the groups traced to their pins; routing had not
       reported at this writing (below)
       A first try of the same run was stopped by the operating system
       after 17 minutes, as S10b was

The worst setup path at sign-off is the enable of the L2 output clock
gate from ``rst_n`` (+1.2 ps at SS), which the routed repair had read at
+21.5 ps after its SLVT swap: sign-off's clock-gating check of that gate
is tighter than the repair's. The worst hold path is ``l2_ready`` into
the skid stage's ``out_valid`` (+9.0 ps at FF). The port registers'
clock check of our own (``make port-clock`` on FT3's arrivals) passes:
the top's registers facing each group are within 37.4 ps of the group's
mean against 50. The own static drop on S10d's instance powers (run I2,
``make ir-dcmp`` pointed at that run's folder) reads as I1: 417.5 mW,
31.5 mW of it the top's own cells, 1.20% on VDD and 1.31% on VSS against
2%, 1.89% with the group's 0.58% against 3% (estimates).

The routing check, which no earlier run of the top had reached, was
still working through one tile at this writing, 95 minutes in. It cuts
that tile, a band across the spine, into parts and times each with the
timer's own DRC, and its reports on the first 13 parts held 294 markers
that the router's own count (0 after the routed repair) does not have:
178 end-of-line keep-out, 49 metal spacing, 31 end-of-line spacing, 31
corner spacing and 5 minimum width, on M2 to M6, spread along the whole
spine from x = 0 to 950 um. They name nets of the repair's buffers
(``net33496``, ``net33457``) as well as the spine's own nets
(``u_builder._05799_``) and a clock leaf net. The lane group's routing
check passes on the same router (S9). The cause was not looked into in
this round; the check's verdict is expected to be a failure.
