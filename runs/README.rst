Runs
====

Every layout run that decided something, in order. Slack is at the slow
corner with 5% OCV and the 30 ps setup uncertainty, in ps; placed runs
have ideal clocks. Hold is the worst at the fast corner once both corners
are loaded (after the clock tree), else at the slow one. Overflow is that
of the last global route, DRC the router's count. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - level and commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um)
     - cells
   * - P1
     - lane group, d686df8
     - placement
     - 0 (worst +47.8)
     - 0
     - +25.8
     - not run
     - not run
     - 179.3 x 90.7
     - 40,937
   * - P2
     - top, d686df8
     - placement
     - -98.1
     - -1,230
     - +24.5
     - not run
     - not run
     - 749.3 x 298.6
     - 105,654
   * - P3
     - top, d6cd728
     - placement
     - +6.0
     - 0
     - +24.5
     - not run
     - not run
     - 749.3 x 298.6
     - about 105,000
   * - R1
     - lane group, flow 1fdc546, RTL 123de21 and uncommitted copy engine edits
     - GDS and full sign-off
     - +55.0 (sign-off)
     - 0
     - +10.1
     - 0
     - 0
     - 179.3 x 90.7
     - 52,074
   * - P4
     - lane group, 4bfad54
     - placement
     - 0 (worst +55.8)
     - 0
     - +24.7
     - not run
     - not run
     - 190.1 x 96.1
     - 46,916
   * - P5
     - top, 4bfad54
     - placement
     - -155.3
     - -5,945
     - +24.5
     - not run
     - not run
     - 792.5 x 309.4
     - 106,244
   * - P6
     - lane group, a33ee78
     - placement
     - 0 (worst +51.6)
     - 0
     - +25.8
     - not run
     - not run
     - 210.6 x 106.4
     - 64,833
   * - P7
     - top, 653051c
     - placement
     - -14.3
     - -67.9
     - +24.4
     - not run
     - not run
     - 874.6 x 329.9
     - 103,153

The README's picture is P7, drawn by flow/picture.tcl at 800 pixels.

Records of the runs that decided something:

- runs/first_synthesis.rst: the cell counts of both levels at their first
  synthesis and after the area work, and the choice of SYMQ_DEPTH.
- runs/throughput.rst: the standard workload's figure through three
  reworks of the copy and history path.
- runs/top_placement_timing.rst: P2 to P3 and on to P7, the top's placed
  paths and the RTL and placement fixes behind them.
- runs/lane_group_first_route.rst: R1 and the later routes of the lane
  group, with the sign-off report.
