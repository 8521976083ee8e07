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

The picture is the routed top of run C6a after fill, with the cells hidden
(runs/port_clocks.rst).

## Targets and results

This is not signed off. Both levels are routed to GDS at full size with
all 48 SRAMs, from the RTL after the mends of five port-level defects
(runs/port_defects.rst) and of two that fell short of their cause
(runs/short_mends.rst): the lane group in run C5, inside the outline and
pins frozen at C4, and the top in C6a, whose clock tree is of LVT
buffers so that the top's registers stay near each group's port
registers at both corners (runs/port_clocks.rst).
The lane group's whole sign-off run on C5 (S37) ends SIGNOFF OPEN on its
size alone, with its mutant check passing on the top bench and the
history owner bench at the group's ports, and its outline goal, record
and every other check passing. The top has no whole run that ended:
one takes about seven hours here, longer than a working session, and
the whole run S48 on C6a was stopped unfinished (runs/port_clocks.rst,
The whole sign-off runs on C6a). In S48 every check that ended passes
but size, and power and drop, which stop again on the command's SRAM
entry; the timing audit (S44) and routing (S45) passed on C6a in
partial runs, and levels ran on C5a, open on the group's OPEN (S39).
Flat timing across both levels and our own
port-clock check pass on C6a (FT6). Open items stand in signoff/pending.
Figures that rest on the SRAM's typical-only timing and power views are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 12 output bytes a cycle | 12.44 on the standard workload, 15.91 on literal-only tiles and 15.90 on random literal tiles, every other bench run passing | S23a, S29 |
| clock, lane group | 1.111 ns at SS | sign-off: setup +26.1 ps at SS, hold +11.1 ps at FF (estimate on SRAM paths) | S23a on C5 |
| clock, top | 1.111 ns at SS | sign-off: setup +2.4 ps at SS (in the prefix-sum unit), hold +1.4 ps at FF (`l2_ready` into the L2 stage), with the groups timed by their views (estimate on SRAM paths); flat across both levels setup +2.4 ps, hold +2.2 ps | S42, FT6 on C6a |
| port clocks | the top's registers on a group's ports within 50 ps of the mean of its port registers, at both corners | our own check: +33.7 ps at SS, +41.3 ps at FF | FT6 on C6a |
| refill latency | at most 6 cycles | the router's assertion holds in every bench run | S23a, S29 |
| SLVT share | at most 32% | both levels pass the project's check on C5 and C6a; lane group 5.7%, top 18.1% of its own cells, 7.6% over the whole design | C6a |
| lane group outline | about 2:1, pins on the long edge | 244.08 x 123.12 um (1.98:1), every pin on the north edge; outline and pins frozen at C4, kept by C5, and the goal on its die area passes | C4, S27 |
| lane group utilization | 50% on the base netlist | 50.1% from synthesis at C4, 67.5% placed on C5 | C4, S23a |
| channels between groups | at most 12 um | 9.9 to 10.1 um; die 1,009.5 x 383.4 um with a 135 um spine | C6a |
| routing layers | group M1 to M6, top M1 to M7, M8 and M9 power | the routing checks pass, the group's on M1 to M6 on C5 and the top's on M1 to M7 on C6a | S37, S45 |
| static IR drop | 3% (1% group, 2% top) | lane group 0.32% on C5 (estimate); the top's sign-off check stops on a fault of the command again (signoff/pending); our own analysis at the bump array gives the top 1.18% on its worst rail and both levels 1.50% on C6a (estimates) | S37, S48, I5 |
| power | (no limit) | lane group 48.9 mW on C5 (estimate); the top's check stops as the drop's does; our own sum on C6a is 423.7 mW, 32.8 mW of it the top's own cells (estimate) | S37, S48, I5 |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lane group: lines 99.9%, branches 99.6%, mutants 28 of 30 (93.3%) and 18 of 20 (90.0%) with the history owner bench, 25 of 30 (83.3%, below the bar) by the top bench alone; top: lines 99.6%, branches 99.2%, mutants 26 of 30 (86.7%) and 15 of 20 (75.0%), the same on C6a | S37, S41, S31, S48 |
| cells, lane group | 24,000 planned, 72,000 at most | 87,355, over the limit | S23a, S37 |
| cells, top | 19,000 planned, 57,000 at most | 86,147, over the limit | S30, S48 |
| sign-off | SIGNOFF PASS at every level | lane group: SIGNOFF OPEN on size alone; top: no whole run that ended (S48 stopped unfinished); in S48 and the partial runs on C6a and C5a every check that ended passes but size, levels, power and drop (open) | S37, S39, S42 to S48 |

## Status

The RTL was frozen at 34cc93a. From there an RTL change needs a reason
from a report, a review or a failing test, recorded in its commit. Two
sets of changes have been made under that rule: the table builder's
stage-2 entry fill writes its four positions at fixed places (09b62d8),
because the top's mutant check could not start on the earlier form
(runs S4, M1 and S5); and the mends of five port-level defects, each
with a regression case that fails before it (891e694 to 8f1013f, the
cases in a99db88 and 64eece3, runs/port_defects.rst), two of which were
mended again because they removed only part of their cause (8efdb34
and 4c938cb, the cases in aa32282, runs/short_mends.rst). Every layout
and run since C5 stands on them. No ECO script or patch lies outside
the build: the routed repair is a stage of the flow at both levels.
One change is proposed and not made: the history unit's answer function
given ``retire`` and ``retire_index`` as arguments (doc/verification.rst).

Closed: the specification, the reference model and encoder, the model
of the history protocol, the full RTL of both levels with source
forwarding, the self-checking testbench (twelve runs, all passing), the
unit testbenches (eleven, all passing), constraints of both modes and levels, synthesis, scan,
floorplan, power grid, placement, clock tree, routing, fill and GDS of
both levels, the hand-off views of both levels (`make views`), the lane
group's frozen outline and pins, kept by C5, coverage at the bar at
both levels, the mutant checks of both levels (the lane group's with the
history owner bench), the top's timing at both corners and modes on C6a
(S42) and flat across both levels with the port clocks (FT6), its DRC, routing check and timing audit (S43 to S45), the
project's own netlist and floorplan checks on the final layouts of both
levels, and CI.

Open, each with its figure in signoff/pending or the run records:

- Both levels are over their cell limits: source forwarding, which
  brought the workload from 10.10 to 12.29 bytes a cycle, grew the lane
  group from 59,835 to 85,562 cells and the top to 83,275 (DR-22), and
  the mends' deeper queues and credits bring them to 87,355 and 86,147.
- The lane group's mutant check passes (28 of 30 and 18 of 20, S41)
  only with the history owner bench at the group's ports as an extra
  bench. The top bench alone, which judges bytes at the chip's ports and
  does not see the owner's reply order, catches 25 of 30, below the bar
  of 85%, and a release run counts the design's own bench alone. Four
  mutants survive both benches: two in the copy engine, caught by its
  unit bench, and two that by our reading change no output
  (verification plan, Surviving mutants of the lane group).
- The top has no whole sign-off run that ended. One takes about seven
  hours here, since the command runs its large jobs one at a time
  beside its own 24 GB, and a session's end stops every run: S48 on C6a
  was stopped after 239 minutes with the audit, routing, levels, goals, faults and record not ended. Its
  checks ran in that run and in partial runs on C6a (S42 to S46) and
  C5a (S39 for levels), which is no sign-off.
- The top's hold at FF is +1.4 ps at sign-off on C6a (S42), from
  `l2_ready` into the L2 stage, where the flow's routed repair read
  +9.9 ps and keeps 10 ps in hand. It passes with little margin: the
  register sits 55 ps after the mean arrival that the input's delay
  counts from, and sign-off's extraction reads its clock path 18 ps
  slower than the flow's (runs/port_clocks.rst, The hold margin at
  `l2_ready`).
- The top's levels check asks for a lane group run that says PASS. The
  group's whole run S37 says OPEN on its size, so the top's levels
  check stays open (S39).
- The top's power and IR drop checks stop on the specification's 3 mW
  entry for the SRAM, which is no macro of the top's layout, since every
  SRAM lies inside a lane group (S5, S6, S10d, S13b, S16, S32, S40 and
  S48 on the command's version 1.6d). They stand in signoff/pending as a
  fault of the command. Our own static drop analysis stands in (`make
  ir-dcmp`): on the instance powers of the top's sign-off run, with each
  group at its own run's power and the mesh fed at the specification's
  bump array, it adds the top's drop to the group's sign-off drop
  against 3% (I5 on C6a: 1.50%, an estimate).
- Nine mutants survive the top's check on C5a's RTL (S31, and the same
  nine on C6a in S48), which passes
  at 26 of 30 and 15 of 20: the eight of S12a and M4, of which unit
  scenes catch six and two change nothing that the documents define at
  their unit's ports, and one that delays the answer to a request
  pushed into an empty read queue by a cycle, which no scene catches.
  The top bench lets all nine through. They and the limits of the
  repair cases are listed in the verification plan (Surviving mutants
  of the top, Limits of the repair cases). The bench's runs take 87 s in
  all in the sign-off's simulator (S29), over its 40 s guide, which
  slows the gate-level and mutant checks.
- Sign-off reads the top's long wires with 3 to 9% more capacitance than
  the router's extraction does, which puts group 0's `ht_out` path into
  the packer about 30 ps slower at sign-off than in the flow. The cause
  lies in the extractors themselves; the routed repair's 30 ps margin on
  the registers that the groups feed stands in, and moving the flow's
  extraction to the one that sign-off uses is not done
  (runs/port_defects.rst, The extraction difference).
- The CRC revision has not been built, so the comparison of its outline
  and pins with the frozen ones of the base revision is not made.
- `make signoff` has not run as one command from a clean checkout. It
  takes about ten hours here, more than a working session on the build
  machine. Its parts ran one by one on C5, C5a and C6a (S23a, S28 to
  S48, FT5, FT6, I4, I5 and the project's netlist and floorplan checks).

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
| `make views` | the hand-off set of both levels in build/LEVEL/views: GDS, abstract LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode (integration notes, Hand-off views) |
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
