# Varkaus-DCMP

Varkaus-DCMP is a 32-lane Deflate decompressor for a console SoC. It takes
our swizzled Deflate stream from the storage DMA, 256 bits a beat, decodes
it in 32 lanes, and writes each decompressed tile of up to 32 KB to the
GPU's L2 fabric at up to 32 bytes a cycle. It runs on one 900 MHz clock on
ASAP7 (SS, 0.63 V, 100 C) as a top, `dcmp`, with a spine of shared units,
and eight copies of the hardened partition `lane_group`, each with four
decode lanes, a copy engine, its share of the tile history and six 256x64
SRAMs.

![Placed top: eight lane groups around the spine, the north row mirrored](runs/dcmp_place.png)

The picture is the placed top of run P7 (runs/README.rst), drawn by
flow/picture.tcl at 800 pixels.

## Targets and results

This is not signed off. Both levels are placed at full size with all 48
SRAMs, the lane group has been routed to GDS and through a full
sign-off run once (run R1), and both levels have been routed to GDS on
the forwarding RTL (run F1), but the throughput target is missed. Open
items stand in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane group | 1.111 ns at SS | placed: met, worst setup +51.6 ps, hold +25.8 ps; routed: +55.0 ps setup, +10.1 ps hold at sign-off | P6, R1 |
| clock, top | 1.111 ns at SS | placed: WNS -14.3 ps, TNS -67.9 ps, all on the table builder's entry-select paths; hold +24.4 ps. Routed on the forwarding RTL, by the flow's own timing: setup +10.5 ps (TNS 0), hold +10.3 ps at FF | P7, F1 |
| lane loop | two cycles | cycle 1 +75.4 ps, cycle 2 +151.1 ps, placed | P6 |
| refill latency | at most 6 cycles | the router's assertion holds in every bench run | bench at a33ee78 |
| throughput | at least 12 output bytes a cycle | 9.07 on the standard workload, missed | bench at 56d0057 |
| SLVT share | at most 32% | lane group 6.8%, top 12.0%, placed | P6, P7 |
| lane group outline | about 2:1, pins on the long edge | 210.6 x 106.4 um (1.98:1), every pin on the north edge | P6 |
| lane group utilization | 50% on the base netlist | 50.1% from synthesis, 58.5% placed | P6 |
| channels between groups | at most 12 um | met (floorplan check); die 874.6 x 329.9 um; routed on the forwarding RTL 998.7 x 380.7 um | P7, F1 |
| routing layers | group M1 to M6, top M1 to M7, M8 and M9 power | as set in the flow; the routed group uses nothing above M6 | R1 |
| static IR drop | 3% (1% group, 2% top) | not computed yet: the drop needs the workload to pass | R1 |
| cells, lane group | 24,000 planned, 72,000 at most | 60,186 in synthesis | P6 |
| cells, top | 19,000 planned, 57,000 at most | 72,032 in synthesis, over the limit | P7 |
| sign-off | SIGNOFF PASS at every level | lane group: FAIL at R1 (throughput, SRAM clock pins, clock slew); top: not run | R1 |

## Status

Closed: the specification, the reference model and encoder, the full RTL
of both levels, the self-checking testbench (eight runs, all passing but
the workload's throughput figure), constraints of both modes and levels,
synthesis, floorplan, power grid, scan insertion and placement of both
levels, the clock tree, routing, fill and GDS of both levels, and CI.

Open, each with its figure in signoff/pending or the run records:

- The standard workload runs at 9.07 bytes a cycle against 12. Three
  reworks of the copy and history path took it from 3.39; reads now wait
  at their owners for bytes that other groups are still forming
  (runs/throughput.rst).
- The top synthesizes to 72,470 cells against the size limit of 57,000
  (runs/first_synthesis.rst).
- The top's sign-off, the flat timing across the hierarchy on the
  forwarding layout, IR drop at both levels, coverage and mutants. The
  RTL is not frozen.

## Using the repository

The test command, which CI runs, is `make ci`. Required tools: the
sign-off command `signoff`; the team's synthesis, place-and-route,
simulation and equivalence tools, named with their versions, and which
step each runs, in tools/README.rst; OpenROAD, Verilator, KLayout and
Python 3, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

| target | what it builds |
|---|---|
| `make cases` | the test cases in tests/cases, from the model in model/ |
| `make bench` | every run of the top testbench in the simulator |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of `lane_group` or `dcmp` into build/LEVEL |
| `make route-LEVEL`, `make gds-LEVEL` | clock tree, routing, fill and GDS of a level; the top's GDS holds the routed group's |
| `make views-lane_group` | the lane group's LEF and Liberty at three corners for the top, from the routed group (from the placed one with `VIEWS_FROM=7_place`) |
| `make early` | early sign-off of both levels |
| `make netlist-checks` | scan shift, reset from unknown and SLVT share on both levels' netlists |
| `make check-floorplan-LEVEL` | the placed level against the floorplan and scan targets |
| `make ci` | what CI runs |

The specification is doc/plan.rst, the behaviour at the ports
doc/interface.rst, the verification plan doc/verification.rst, the
review table doc/design_review.rst and the integration notes
doc/integration.rst. Sign-off is configured in signoff/, and the runs and
their records are in runs/.
