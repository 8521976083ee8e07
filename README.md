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

The picture is the routed top of run F1 after fill, with the cells hidden
(runs/top_route.rst).

## Targets and results

This is not signed off. Both levels are routed to GDS at full size with
all 48 SRAMs on the source-forwarding RTL (run F1), and the lane group
has been through a whole sign-off run on it (S1). The top's whole run
did not finish (runs/first_signoff.rst). Open items stand in
signoff/pending. Figures that rest on the SRAM's typical-only timing and
power views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 12 output bytes a cycle | 12.29 on the standard workload, every other bench run passing | bench at 34cc93a, S1 |
| clock, lane group | 1.111 ns at SS | sign-off: setup +36.5 ps at SS, hold +11.7 ps at FF (estimate on SRAM paths) | S1 on F1 |
| clock, top | 1.111 ns at SS | flow after the routed repair: setup +10.5 ps (TNS 0), hold +10.3 ps at FF; sign-off of timing not finished | F1 |
| refill latency | at most 6 cycles | the router's assertion holds in every bench run | bench at 34cc93a |
| SLVT share | at most 32% | lane group 13.3%, top 6.8% in synthesis | F1 |
| lane group outline | about 2:1, pins on the long edge | 241.4 x 121.8 um (1.98:1), every pin on the north edge | F1 |
| lane group utilization | 50% on the base netlist | 50.1% from synthesis, 58.0% placed | F1 |
| channels between groups | at most 12 um | 10 um; die 998.7 x 380.7 um with a 135 um spine | F1 |
| routing layers | group M1 to M6, top M1 to M7, M8 and M9 power | the group's routing check passes on M1 to M6 | S1 |
| static IR drop | 3% (1% group, 2% top) | lane group 0.58% (estimate); top not computed | S1 |
| power | (no limit) | lane group 48.2 mW, 33.3 mW of it SRAMs (estimate) | S1 |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lane group: lines 99.9%, branches 99.6%, mutants 86.7%, control 90.0%; top: coverage passes | S1 |
| cells, lane group | 24,000 planned, 72,000 at most | 85,562, over the limit | S1 |
| cells, top | 19,000 planned, 57,000 at most | 82,828, over the limit | top run on F1 |
| sign-off | SIGNOFF PASS at every level | lane group: FAIL (a listing fixed since, the timing audit timed out, size, record); top: stopped | S1 |

## Status

Closed: the specification, the reference model and encoder, the model
of the history protocol, the full RTL of both levels with source
forwarding, the self-checking testbench (nine runs, all passing), the
unit testbenches, constraints of both modes and levels, synthesis, scan,
floorplan, power grid, placement, clock tree, routing, fill and GDS of
both levels, the lane group's views from its routed layout, the project's
own checks on the final layouts, and CI.

Open, each with its figure in signoff/pending or the run records:

- Both levels are over their cell limits: source forwarding, which
  brought the workload from 10.10 to 12.29 bytes a cycle, grew the lane
  group from 59,835 to 85,562 cells and the top to 82,828 (DR-22).
- The top's whole sign-off run: its first run was stopped for want of
  memory after bench, coverage, equivalence and placement had passed,
  and crossings passed alone once the groups' constant CRC flag was
  listed.
- The lane group's timing audit (sdc, exceptions, clocks, constrained)
  did not end in 60 minutes, nor in 30 minutes of a rerun with three
  times the time; its sign-off record row waits for a passing run.
- The top's sign-off timing, power, IR drop, DRC and LVS: runs S2 and S2a
  did not reach them (runs/first_signoff.rst).
- Before the pins freeze: the record and reply distance fields can lose
  5 bits each (DR-23), and the group's chains hold 1,041 flops, where a
  17th chain would need new pins.
- `make signoff` has not yet run end to end from a clean checkout. Its
  parts ran one by one on the F1 layouts (the builds, the lane group's
  sign-off and the own checks).
- The RTL is not frozen.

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
| `make signoff` | both levels to GDS from a clean checkout, sign-off of the lane group and then the top, and the project's own checks on the final layouts (flat timing, port clocks, IR drop of both levels, floorplan, scan shift, reset and SLVT share) |
| `make ci` | what CI runs |

The specification is doc/plan.rst, the behaviour at the ports
doc/interface.rst, the verification plan doc/verification.rst, the
review table doc/design_review.rst and the integration notes
doc/integration.rst. Sign-off is configured in signoff/, and the runs and
their records are in runs/.
