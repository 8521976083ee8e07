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

The picture is the routed top of run C2a after fill (C3a is the same), with the cells hidden
(runs/top_route.rst).

## Targets and results

This is not signed off. Both levels are routed to GDS at full size with
all 48 SRAMs on the source-forwarding RTL, built from an empty build
folder in 27 minutes (the lane group in run C3, the top in C3a). The
lane group's whole sign-off run on that layout (S9) passes every check
but its size. The top has no whole run that ended: one takes about six
and a half hours here, longer than a working session on the build
machine. Its checks ran on C3a as six partial runs, most of them side
by side (S10 to S10e, runs/first_signoff.rst). Its size, levels, power
and drop are open, each on a row of signoff/pending; its routing check
found markers that the router does not count and had not ended, and its
DRC run was stopped before its end. Flat timing of both levels
together and our own static drop stand in where sign-off sees the groups
only by their views or stops (runs FT3 and I2).
Open items stand in signoff/pending. Figures that rest on the SRAM's typical-only timing and
power views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 12 output bytes a cycle | 12.29 on the standard workload, every other bench run passing | S9; S10b's bench passes |
| clock, lane group | 1.111 ns at SS | sign-off: setup +36.5 ps at SS, hold +11.7 ps at FF (estimate on SRAM paths) | S9 on C3 |
| clock, top | 1.111 ns at SS | sign-off: setup +1.2 ps at SS (the L2 output gate's enable from rst_n), hold +9.0 ps at FF, with the groups timed by their views (estimate on SRAM paths); flat across both levels: setup -1.8 ps on group 7's last chain output in the functional mode, hold +8.3 ps on a port path | S10 on C3a; FT3 |
| refill latency | at most 6 cycles | the router's assertion holds in every bench run | S9, S10b |
| SLVT share | at most 32% | lane group 6.7%, top 18.4% of its own cells, 8.5% over the whole design | C3a |
| lane group outline | about 2:1, pins on the long edge | 241.4 x 121.8 um (1.98:1), every pin on the north edge | C3 |
| lane group utilization | 50% on the base netlist | 50.1% from synthesis, 61.7% routed | C3 |
| channels between groups | at most 12 um | 9.9 to 10.0 um; die 998.7 x 380.7 um with a 135 um spine | C3a |
| routing layers | group M1 to M6, top M1 to M7, M8 and M9 power | the group's routing check passes on M1 to M6; the top's found 294 markers in the first parts of a spine tile that the router's count does not have, and had not ended | S9, S10e |
| static IR drop | 3% (1% group, 2% top) | lane group 0.58% (estimate); the top's sign-off check stops on a fault of the command (signoff/pending), and our own analysis at the bump array gives the top 1.31% on its worst rail and both levels 1.89% (estimates) | S9, S10d, I2 |
| power | (no limit) | lane group 48.2 mW, 33.3 mW of it SRAMs (estimate); the top's check stops as the drop's does, and our own sum is 417.5 mW, 31.5 mW of it the top's own cells (estimate) | S9, S10d, I2 |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lane group: lines 99.9%, branches 99.6%, mutants 86.7%, control 90.0%; top: coverage passes, mutants 26 of 30 (86.7%) and 15 of 20 (75.0%) | S9, S10b |
| cells, lane group | 24,000 planned, 72,000 at most | 85,562, over the limit | S9 |
| cells, top | 19,000 planned, 57,000 at most | 83,275, over the limit | S10b |
| sign-off | SIGNOFF PASS at every level | lane group: SIGNOFF OPEN, every check passing but size; top: no whole run; in the partial runs every check reported passes but size, levels, power and drop (open), routing (markers found, unfinished) and DRC (stopped); the timing audit passes for the first time | S9, S10 to S10e |

## Status

The RTL was frozen at 34cc93a. From there an RTL change needs a reason
from a report, a review or a failing test, recorded in its commit. One
change has been made under that rule: the table builder's stage-2 entry
fill writes its four positions at fixed places (09b62d8), because the
top's mutant check could not start on the earlier form (the check's
Yosys-written netlist was misread by Verilator; runs S4, M1 and S5). Every
layout and run since C2 stands on it. One change is proposed and not
made: the history unit's answer function given ``retire`` and
``retire_index`` as arguments (doc/verification.rst).

Closed: the specification, the reference model and encoder, the model
of the history protocol, the full RTL of both levels with source
forwarding, the self-checking testbench (eleven runs, all passing), the
unit testbenches, constraints of both modes and levels, synthesis, scan,
floorplan, power grid, placement, clock tree, routing, fill and GDS of
both levels from an empty build folder, the lane group's views from its
routed layout, the lane group's sign-off but for its size, coverage at
the bar at both levels, the top's mutant check (runs M3 and S10b) and timing audit (S10a), the
project's own netlist and floorplan checks on the final layouts of both
levels, and CI.

Open, each with its figure in signoff/pending or the run records:

- Both levels are over their cell limits: source forwarding, which
  brought the workload from 10.10 to 12.29 bytes a cycle, grew the lane
  group from 59,835 to 85,562 cells and the top to 83,275 (DR-22).
- The top has no whole sign-off run that ended. One takes about six and
  a half hours here (S6 at `-j 10` reached its shift audit after five),
  more than is left of a working session once both levels are built, and
  a session's end stops every run. Its checks ran as six partial runs
  on C3a instead (S10 to S10e), which is no sign-off.
- The top's levels check asks for a lane group run that says PASS, and
  the group's whole runs end OPEN on its size (S9).
- The top's power and IR drop checks stop on the specification's 3 mW
  entry for the SRAM, which is no macro of the top's layout, since every
  SRAM lies inside a lane group (S5, S6, and S10d on the command's
  version 1.6d). They stand in signoff/pending as a fault of the
  command. Our own static drop analysis stands in (`make ir-dcmp`, runs
  I1 and I2): on the instance powers of the top's sign-off run, with
  each group at its own run's power and the mesh fed at the
  specification's bump array, it adds the top's drop to the group's
  sign-off drop against 3%. On the lane group, fed at its pins, it reads
  0.66% where sign-off reads 0.58%.
- The top's routing check, reached for the first time (S10e), found 294
  markers in the first 13 parts of a tile across the spine (end-of-line
  keep-out and spacing, metal and corner spacing, on M2 to M6) where the
  router counts none, and had not ended at this writing. The cause has
  not been looked into.
- The top's DRC has no verdict on C3a: S10c was stopped with 191 of its
  780 windows run, to leave the machine's memory to the LVS and routing
  run, and would have ended after this landing. S6 passed it on C1.
- Flat timing fails on one path: group 7's last chain output to
  `scan_out[127]` in the functional mode, -1.8 ps at SS (FT3), where that
  port carries no data and has a token budget of 100 ps. Through the
  group's timing view the top reads it at +5.1 ps. The hold of the
  `l2_ready` paths, which read -12.0 ps flat on C2a (FT2), reads +8.3 ps
  since flat timing counts the port budgets from the same register as
  sign-off.
- `make signoff` has not run as one command from a clean checkout. It
  takes about nine hours here (both levels to GDS, the group's sign-off
  and then the top's), more than a working session on the build
  machine. Its parts ran from an empty build folder one by one in this
  round (C3, C3a, S9, S10 to S10e, FT3 and the netlist and floorplan
  checks).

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
