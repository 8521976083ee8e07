# Varkaus-DCMP

Varkaus-DCMP is a 32-lane Deflate decompressor for a console SoC. It takes
our swizzled Deflate stream from the storage DMA, 256 bits a beat, decodes
it in 32 lanes, and writes each decompressed tile of up to 32 KB to the
GPU's L2 fabric at up to 32 bytes a cycle. It runs on one 900 MHz clock on
ASAP7 (SS, 0.63 V, 100 C) as a top, `dcmp`, with a spine of shared units,
and eight copies of the hardened partition `lane_group`, each with four
decode lanes, a copy engine, its share of the tile history and six 256x64
SRAMs.

![Routed top: eight lane groups in two rows around the spine, the north row mirrored](runs/dcmp_route.png)

The picture is the routed top of run F1 after fill (C1 is the same), with the cells hidden
(runs/top_route.rst).

## Targets and results

This is not signed off. Both levels are routed to GDS at full size with
all 48 SRAMs on the source-forwarding RTL, built again from a clean
checkout with the same figures (runs C1 and F1). The lane group's whole
sign-off run (S3) passes every check but its size. The top's whole run
(S6) passes slack, corners, electrical, the gate-level runs, RTL and
equivalence, LVS and DRC. Its size, mutants, power and drop are open,
each on a row of signoff/pending, and its timing audit, routing, macros
and levels checks had not reported when this was written
(runs/first_signoff.rst). Flat timing of both levels together and our
own static drop stand in where sign-off sees the groups only by their
views or stops (runs FT1 and I1).
Open items stand in signoff/pending. Figures that rest on the SRAM's typical-only timing and
power views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 12 output bytes a cycle | 12.29 on the standard workload, every other bench run passing | S3; S5's bench passes |
| clock, lane group | 1.111 ns at SS | sign-off: setup +36.5 ps at SS, hold +11.7 ps at FF (estimate on SRAM paths) | S3 on C1 |
| clock, top | 1.111 ns at SS | sign-off: setup +4.7 ps at SS, hold +10.5 ps at FF, with the groups timed by their views (estimate on SRAM paths); flat across both levels: setup +4.7 ps, hold +5.7 ps on a port path | S4, S5 on C1; FT1 |
| refill latency | at most 6 cycles | the router's assertion holds in every bench run | S3, S5 |
| SLVT share | at most 32% | lane group 6.7%, top 18.9% of its own cells, 8.6% over the whole design | C1 |
| lane group outline | about 2:1, pins on the long edge | 241.4 x 121.8 um (1.98:1), every pin on the north edge | C1 |
| lane group utilization | 50% on the base netlist | 50.1% from synthesis, 61.7% routed | C1 |
| channels between groups | at most 12 um | 9.9 to 10.0 um; die 998.7 x 380.7 um with a 135 um spine | C1 |
| routing layers | group M1 to M6, top M1 to M7, M8 and M9 power | the group's routing check passes on M1 to M6; the top's had not reported | S3, S6 |
| static IR drop | 3% (1% group, 2% top) | lane group 0.58% (estimate); the top's sign-off check stops on a fault of the command (signoff/pending), and our own analysis at the bump array gives the top 1.31% on its worst rail and both levels 1.89% (estimates) | S3, I1 |
| power | (no limit) | lane group 48.2 mW, 33.3 mW of it SRAMs (estimate); the top's check stops as the drop's does, and our own sum is 416.5 mW, 30.5 mW of it the top's own cells (estimate) | S3, I1 |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lane group: lines 99.9%, branches 99.6%, mutants 90.0%, control 90.0%; top: coverage passes; its mutant check fails on a fault of its tools, and the own spine run that stands in catches 23 of 29 (79.3%, below 85%) and 17 of 20 on the top bench, 28 and 19 with the unit benches | S3, S5, spine R4 |
| cells, lane group | 24,000 planned, 72,000 at most | 85,562, over the limit | S3 |
| cells, top | 19,000 planned, 57,000 at most | 82,828, over the limit | S5 |
| sign-off | SIGNOFF PASS at every level | lane group: every check passes but size (S3 ended FAIL only on pending rows that it showed passing, since removed); top: S6 had not ended when this was written; LVS and DRC pass (605,147 markers, all in rules that stock blocks break too); size, mutants, power and drop open | S3, S6 |

## Status

The RTL is frozen at 34cc93a, on which every layout and sign-off run
since F1 stands. From here an RTL change needs a reason from a report, a
review or a failing test, recorded in its commit. Two such changes are
proposed and not made: the table builder's stage-2 entry fill written at
fixed positions, which the top's mutant check needs (signoff/pending),
and the history unit's answer function given ``retire`` and
``retire_index`` as arguments (doc/verification.rst).

Closed: the specification, the reference model and encoder, the model
of the history protocol, the full RTL of both levels with source
forwarding, the self-checking testbench (ten runs, all passing), the
unit testbenches, constraints of both modes and levels, synthesis, scan,
floorplan, power grid, placement, clock tree, routing, fill and GDS of
both levels from a clean checkout, the lane group's views from its routed
layout, the lane group's sign-off but for its size, the project's own
netlist and floorplan checks on the final layouts of both levels, and CI.

Open, each with its figure in signoff/pending or the run records:

- Both levels are over their cell limits: source forwarding, which
  brought the workload from 10.10 to 12.29 bytes a cycle, grew the lane
  group from 59,835 to 85,562 cells and the top to 82,828 (DR-22).
- The top's mutant check cannot run on this RTL: the design as the check
  writes it out after Yosys is misread by Verilator in the table
  builder, so every bench run fails with no mutant on (S4, and M1 on
  the command's version 1.6d). It stands in signoff/pending as a fault
  of the check's tools. The own mutant run of the spine stands in
  (`make spine-mutants`, runs/spine_mutants.rst) and fails too: the top
  bench catches 23 of 29 mutants over all sites (79.3%, below the 85%
  bar, one survivor proven equal) and 19 of 20 control mutants (run R5).
  The six survivors of the first draw are not shown at the top's ports by
  our reading. The unit benches catch 28 and 19 of them, and two
  survivors are undecided.
- The top's power and IR drop checks stop on the specification's 3 mW
  entry for the SRAM, which is no macro of the top's layout, since every
  SRAM lies inside a lane group (S5). They stand in signoff/pending as a
  fault of the command. Our own static drop analysis stands in
  (`make ir-dcmp`, runs/first_signoff.rst): on the instance powers of
  the top's sign-off run, with each group at its own run's power and the
  mesh fed at the specification's bump array, it adds the top's drop to
  the group's sign-off drop against 3%. On the lane group, fed at its
  pins, it reads 0.66% where sign-off reads 0.58%.
- The top's whole run S6 had not ended when this was written: its
  timing audit runs one session at a time on one thread, about 75
  minutes a mode, and routing, macros and levels come after it. A whole
  top run takes about six hours here.
- The top's whole run needs nearly all of the build machine's 47 GB at
  its peak. S5a at `-j 6` was stopped by the operating system. S5 and S6
  ran with 24 GB of swap added, and S6 at `-j 10` came down to 2 GB free
  without touching it.
- The top's levels check passes only on a lane group run that says PASS.
  S3 ended FAIL on its pending rows alone, and a new whole run of the
  group would end OPEN on its size, which leaves the check open.
- `make signoff` has not run as one command from a clean checkout. It
  takes about nine hours here (both levels to GDS, the group's sign-off
  and then the top's), more than a working session on the build
  machine. Its steps ran from a clean checkout one by one (C1, S3, S6,
  FT1, I1 and the netlist and floorplan checks).

## Using the repository

The test command, which CI runs, is `make ci`. Required tools: the
sign-off command `signoff`; the team's synthesis, place-and-route,
simulation and equivalence tools, named with their versions, and which
step each runs, in tools/README.rst; OpenROAD, Verilator, KLayout and
Python 3, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and
Rumur for `make model`.

| target | what it builds |
|---|---|
| `make cases` | the test cases in tests/cases, from the model in model/ |
| `make bench` | every run of the top testbench in the simulator |
| `make unit-bench` | every unit testbench in tb/unit |
| `make model` | the model check of the history protocol (outside CI, about 3 minutes) |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of `lane_group` or `dcmp` into build/LEVEL |
| `make route-LEVEL`, `make gds-LEVEL` | clock tree, routing, fill and GDS of a level; the top's GDS holds the routed group's |
| `make views-lane_group` | the lane group's LEF and Liberty at three corners for the top, from the routed group (from the placed one with `VIEWS_FROM=7_place`) |
| `make early` | early sign-off of both levels |
| `make netlist-checks` | scan shift, reset from unknown and SLVT share on both levels' netlists |
| `make check-floorplan-LEVEL` | the placed level against the floorplan and scan targets |
| `make flat-timing`, `make port-clock` | flat timing of the top with every group in place, and the clock arrival at the port registers, from both levels' sign-off runs |
| `make ir-dcmp`, `make ir-lane_group` | our own static drop of each level on its sign-off run's instance powers, the top fed at the bump array and added to the group's drop |
| `make bump-sources` | sign-off's power sources at the bump array (signoff/dcmp.bumps.toml), from the routed top |
| `make signoff` | both levels to GDS from a clean checkout, sign-off of the lane group and then the top, and the project's own checks on the final layouts (flat timing, port clocks, IR drop of both levels, floorplan, scan shift, reset and SLVT share) |
| `make ci` | what CI runs |

The specification is doc/plan.rst, the behaviour at the ports
doc/interface.rst, the verification plan doc/verification.rst, the
review table doc/design_review.rst and the integration notes
doc/integration.rst. Sign-off is configured in signoff/, and the runs and
their records are in runs/.
