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
   * - R2
     - lane group, ea44a80
     - GDS
     - 0 (worst +27.0)
     - 0
     - +11.2
     - 5
     - 0
     - 210.1 x 106.1
     - 71,248
   * - T1
     - top, ea44a80
     - GDS
     - 0 (worst +11.6)
     - 0
     - +11.2
     - 2,372
     - 0
     - 872.4 x 329.4
     - 117,371
   * - F1
     - lane group, 9f62205
     - GDS
     - 0 (worst +27.3)
     - 0
     - +12.1
     - 16
     - 0
     - 241.4 x 121.8
     - 101,600
   * - F1
     - top, 9f62205 with the routed repair of 240287d
     - GDS
     - 0 (worst +10.5)
     - 0
     - +10.3
     - 3,942
     - 0
     - 998.7 x 380.7
     - 143,201

   * - S0
     - lane group sign-off on R2
     - whole sign-off run
     - +38.7 (sign-off)
     - 0
     - +11.2
     - 5
     - 0
     - 210.1 x 106.1
     - 71,242
   * - S1
     - lane group sign-off on F1
     - whole sign-off run
     - +36.5 (sign-off)
     - 0
     - +11.7
     - 16
     - 0
     - 241.4 x 121.8
     - 101,594
   * - S2
     - top sign-off on F1 before 240287d
     - stopped after placement (out of memory)
     - not reached
     - not reached
     - not reached
     - 3,942
     - not reached
     - 998.7 x 380.7
     - F1's before its last repair
   * - C1
     - lane group, clean checkout of 524ecd9
     - GDS
     - 0 (worst +27.3)
     - 0
     - +12.1
     - 16
     - 0
     - 241.4 x 121.8
     - 101,594
   * - C1
     - top, clean checkout of 524ecd9
     - GDS
     - 0 (worst +10.5)
     - 0
     - +10.3
     - 3,942
     - 0
     - 998.7 x 380.7
     - 143,201
   * - S3
     - lane group sign-off on C1
     - whole sign-off run
     - +36.5 (sign-off)
     - 0
     - +11.7
     - 16
     - 0
     - 241.4 x 121.8
     - 101,594
   * - S4a
     - top sign-off on C1, beside S3
     - stopped after coverage (out of memory)
     - not reached
     - not reached
     - not reached
     - 3,942
     - not reached
     - 998.7 x 380.7
     - 143,201
   * - S4
     - top sign-off on C1
     - whole sign-off run, stopped after 195 minutes (audit, DRC, power and IR drop left)
     - +4.7 (sign-off)
     - 0
     - +10.5
     - 3,942
     - 0
     - 998.7 x 380.7
     - 143,201
   * - M1
     - top sign-off on C1, mutants alone
     - the mutant check's first bench, which fails with no mutant on
     - not run
     - not run
     - not run
     - 3,942
     - not run
     - 998.7 x 380.7
     - 143,201
   * - S5a
     - top sign-off on C1
     - stopped after coverage (out of memory)
     - not reached
     - not reached
     - not reached
     - 3,942
     - not reached
     - 998.7 x 380.7
     - 143,201
   * - S5
     - top sign-off on C1
     - whole sign-off run, stopped with the machine after about five hours, in its timing audit (its routing, LVS, DRC verdict, audit and levels not reported)
     - +4.7 (sign-off)
     - 0
     - +10.5
     - 3,942
     - 0
     - 998.7 x 380.7
     - 143,201
   * - S6
     - top sign-off on C1
     - whole sign-off run, not ended at this writing (in its shift timing audit after 5 h 4 min; routing, macros and levels left); LVS and DRC pass
     - +4.7 (sign-off)
     - 0
     - +10.5
     - 3,942
     - 0
     - 998.7 x 380.7
     - 143,201
   * - FT1
     - flat timing of C1, from S3 and S6
     - four timer sessions
     - +4.7 (flat)
     - 0
     - +5.7
     - 3,942
     - 0
     - 998.7 x 380.7
     - 143,201
   * - I1
     - own static drop of the top on C1, from S6's instance powers
     - both rails solved
     - not timed
     - not timed
     - not timed
     - 3,942
     - 0
     - 998.7 x 380.7
     - 143,201
   * - M2
     - top sign-off, mutants alone, RTL of 09b62d8
     - mutant check, 25 of 30 and 15 of 20 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - M3
     - top sign-off, mutants alone, d912547
     - mutant check, 26 of 30 and 15 of 20 caught, both bars pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - C2
     - both levels from an empty build folder, RTL 09b62d8
     - GDS of both levels; the top's routed repair missed setup
     - -4.6
     - -6.3
     - +10.2
     - 4,758
     - 0
     - 998.7 x 380.7
     - not counted
   * - C2a
     - top of C2, routed repair of 8e9abe6
     - GDS
     - +5.1
     - 0
     - +10.4
     - 4,758
     - 0
     - 998.7 x 380.7
     - 144,807
   * - S7
     - lane group sign-off on C2
     - whole sign-off run, SIGNOFF OPEN on size alone
     - +36.5 (sign-off)
     - 0
     - +11.7
     - 25
     - 0
     - 241.4 x 121.8
     - 101,594
   * - S8
     - top sign-off on C2a, whole run stopped with the machine
     - design, bench, equivalence, coverage, placement, gate-level runs, mutants, grid, RTL, LVS and macros pass; size open; the rest not reported
     - not reported
     - not reported
     - not reported
     - 4,758
     - not reported
     - 998.7 x 380.7
     - 144,807
   * - FT2
     - flat timing of C2a, from S8 and S7
     - all four sessions; fails
     - -2.4 (flat)
     - -2.4
     - -12.0 (flat, 18 endpoints)
     - not run
     - not run
     - 998.7 x 380.7
     - not counted
   * - C3
     - both levels from an empty build folder, 1d6b48d, with 25 ps more hold on the top's inputs in the routed repair
     - GDS of both levels; the top's routed repair missed setup, and the change was taken back
     - -18.9
     - not read
     - not read
     - 4,758
     - 0
     - 998.7 x 380.7
     - not counted
   * - C3a
     - top of C3 rebuilt without that change, 1d6b48d
     - GDS; the lane group is C3's, unchanged from C2
     - +5.1
     - 0
     - +10.4
     - 4,758
     - 0
     - 998.7 x 380.7
     - 144,807
   * - S9
     - lane group sign-off on C3
     - whole sign-off run, SIGNOFF OPEN on size alone (118 minutes)
     - +36.5 (sign-off)
     - 0
     - +11.7
     - 25
     - 0
     - 241.4 x 121.8
     - 101,594
   * - S10 to S10e
     - top sign-off on C3a, six partial runs
     - every check reported but routing (294 markers in its first parts, unfinished) and DRC (stopped); size, levels, power and drop open
     - +1.2 (sign-off)
     - 0
     - +9.0
     - 4,758
     - 0 (router); the DRC deck stopped at 191 of 780 windows
     - 998.7 x 380.7
     - 144,807
   * - FT3
     - flat timing of C3a, from S10 and S9, port budgets from sign-off's register
     - all four sessions; fails on one path
     - -1.8 (flat)
     - -1.8
     - +8.3 (flat)
     - not run
     - not run
     - 998.7 x 380.7
     - not counted
   * - C4
     - both levels from the mended RTL, dbad0d0, the group's outline and pins frozen
     - GDS of both levels
     - +9.6 (top), +41.8 (group)
     - 0
     - +11.9 (top), +4.9 (group)
     - 4,741 (top), 483 (group)
     - 0
     - 1,009.5 x 383.4
     - 147,077
   * - S11
     - lane group sign-off on C4
     - whole sign-off run (70 minutes), SIGNOFF FAIL on record alone (figures moved by the mends), size open
     - +52.9 (sign-off)
     - 0
     - +9.6
     - 483
     - 0
     - 244.1 x 123.1
     - 105,889
   * - S12, S12a
     - top sign-off on C4, timing and the checks that do not depend on the routed repair
     - S12 fails setup on 8 paths from group 0's ht_out to the packer; S12a passes all but size
     - -9.1 (sign-off)
     - -38.0
     - +11.3
     - 4,741
     - not run
     - 1,009.5 x 383.4
     - 147,077
   * - S11a
     - lane group, partial run with ``--record`` on C4
     - size (open), placement, routing, constrained, bench, slack; runs/signoff.csv written anew
     - +52.9 (sign-off)
     - 0
     - +9.6
     - 483
     - 0
     - 244.1 x 123.1
     - 105,889
   * - C4a
     - top of C4 with 30 ps more setup margin on the registers fed by the groups, b76f57d
     - GDS; the lane group is C4's
     - +9.9
     - 0
     - +11.9
     - 4,741
     - 0
     - 1,009.5 x 383.4
     - 147,076
   * - S13, S13a
     - top sign-off on C4a, timing and the checks on the routed netlist
     - every check passes
     - +10.6 (sign-off)
     - 0
     - +11.3
     - 4,741
     - 0 (router)
     - 1,009.5 x 383.4
     - 147,076
   * - FT4
     - flat timing of C4a, from S13 and S11
     - all four sessions pass
     - +7.8 (flat)
     - 0
     - +11.3 (flat)
     - not run
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S13b, I3
     - top's levels, power and drop on C4a, and our own drop
     - power and drop stop on the command's fault (tool: rows), levels open; own drop 1.17% at the top, 1.55% with the group
     - not read
     - not read
     - not read
     - 4,741
     - not run
     - 1,009.5 x 383.4
     - 147,076
   * - S13c
     - top's routing check on C4a
     - passes (55 minutes), the first top routing check that ended
     - not read
     - not read
     - not read
     - 4,741
     - 0 (router and check)
     - 1,009.5 x 383.4
     - 147,076
   * - S14
     - lane group sign-off on C4, after the record run
     - whole sign-off run (50 minutes), SIGNOFF OPEN on size alone
     - +52.9 (sign-off)
     - 0
     - +9.6
     - 483
     - 0
     - 244.1 x 123.1
     - 105,889
   * - C4a rebuilt
     - both levels from an empty build folder, 9b4e846
     - GDS of both levels in 18 minutes; the flow's figures equal C4's and C4a's
     - +9.9 (top), +41.8 (group)
     - 0
     - +11.9 (top), +4.9 (group)
     - 4,741 (top), 483 (group)
     - 0
     - 1,009.5 x 383.4
     - not counted
   * - M4
     - top's mutant check on 9b4e846
     - 27 of 30 and 15 of 20, the same eight survivors as S12a
     - not read
     - not read
     - not read
     - not run
     - not run
     - none
     - none
   * - S15
     - top's timing audit on rebuilt C4a (sdc, exceptions, clocks, constrained)
     - did not end: the machine stopped during the shift audit
     - +10.6 (sign-off)
     - 0
     - +11.3
     - 4,741
     - not run
     - 1,009.5 x 383.4
     - 147,076
   * - S16
     - top's power and drop on rebuilt C4a
     - both stop on the command's SRAM entry again (tool: rows)
     - not read
     - not read
     - not read
     - 4,741
     - not run
     - 1,009.5 x 383.4
     - 147,076
   * - S17
     - top's DRC on rebuilt C4a
     - passes (188 minutes at ``-j 6``), the first top DRC since C1
     - not read
     - not read
     - not read
     - 4,741
     - 0 (deck, 788 windows)
     - 1,009.5 x 383.4
     - 147,076
   * - S18
     - lane group's whole run on rebuilt C4
     - SIGNOFF OPEN on size alone; record passes on S11a's figures
     - +52.9 (sign-off)
     - 0
     - +9.6
     - 483
     - 0
     - 244.1 x 123.1
     - 105,889
   * - S19, S20
     - top's levels, antenna and goals on rebuilt C4a
     - levels open on S18's OPEN; antenna not applicable; goals passes with the bench (S20)
     - not read
     - not read
     - not read
     - 4,741
     - not run
     - 1,009.5 x 383.4
     - 147,076

   * - C4a built again
     - both levels from an empty build folder, a3dacc2's sources
     - GDS of both levels in 22 minutes; the flow's figures equal C4's and C4a's
     - +9.9 (top), +41.8 (group)
     - 0
     - +11.9 (top), +4.9 (group)
     - 4,741 (top), 483 (group)
     - 0
     - 1,009.5 x 383.4
     - not counted
   * - S21
     - top's timing audit on C4a built again (sdc, exceptions, clocks, constrained)
     - passes, 4 of 4 checks (105 minutes at ``-j 12``)
     - +10.6 (sign-off)
     - 0
     - +11.3
     - 4,741
     - not run
     - 1,009.5 x 383.4
     - 147,076
   * - S22
     - lane group's whole run on C4 built again
     - SIGNOFF OPEN on size alone; record passes on S11a's figures (106 minutes at ``-j 3``)
     - +52.9 (sign-off)
     - 0
     - +9.6
     - 483
     - 0
     - 244.1 x 123.1
     - 105,889
   * - C5
     - both levels from the RTL after the mends of runs/short_mends.rst, 4c938cb, in the group's frozen outline
     - GDS of both levels in 23 minutes
     - +0.8 (top), +17.8 (group)
     - 0
     - +11.0 (top), +12.1 (group)
     - 5,130 (top), 118 (group)
     - 0
     - 1,009.5 x 383.4
     - not counted
   * - S23a
     - lane group, partial run with ``--record`` on C5
     - size (open), placement, routing, constrained, bench, slack; runs/signoff.csv written anew (77 minutes at ``-j 6``)
     - +26.1 (sign-off)
     - 0
     - +11.1
     - 118
     - 0
     - 244.1 x 123.1
     - 104,978
   * - S24
     - top's timing on C5 (slack, corners, electrical, parasitics)
     - stopped after its func sessions; setup -4.6 ps at SS on rst_n and -1.0 ps on l2_ready into the L2 stage
     - -4.6 (sign-off)
     - not read
     - +10.7
     - 5,130
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - C5a
     - top of C5 with the routed repair of e3c4a10
     - GDS; the lane group is C5's
     - +10.3
     - 0
     - +10.7
     - 5,130
     - 0
     - 1,009.5 x 383.4
     - not counted
   * - S27
     - lane group's whole run on C5
     - SIGNOFF FAIL on mutants alone (25 of 30 against 85%), size open; outline goal and record pass (113 minutes at ``-j 6``)
     - +26.1 (sign-off)
     - 0
     - +11.1
     - 118
     - 0
     - 244.1 x 123.1
     - 104,978
   * - S28
     - top's timing on C5a (slack, corners, electrical, parasitics)
     - passes, 4 of 4 checks (116 minutes at ``-j 6``)
     - +3.0 (sign-off)
     - 0
     - +10.4
     - 5,130
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S29 to S31
     - top's function, netlist and layout checks on C5a
     - lock, design, bench, equiv, rtl, structure, crossings, placement, macros, grid, LVS, goals, coverage, gatesim and mutants pass (26 of 30, 15 of 20); size open (86,147 cells)
     - not read
     - not read
     - not read
     - 5,130
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S32, S33
     - top's power, drop and levels on C5a
     - power and drop stop on the command's SRAM entry again (tool: rows), levels open on S27's FAIL
     - not read
     - not read
     - not read
     - 5,130
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - FT5, I4
     - flat timing of C5a from S28 and S27, port clocks, and our own drop
     - flat timing passes; port-clock check fails at FF (+58.0 ps against 50); own drop 1.18% at the top, 1.50% with the group
     - +2.9 (flat)
     - 0
     - +10.4 (flat)
     - 5,130
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S35, S36
     - top's DRC and routing check on C5a
     - both pass (179 and 64 minutes at ``-j 6`` and ``-j 4``)
     - not read
     - not read
     - not read
     - 5,130
     - 0 (sign-off)
     - 1,009.5 x 383.4
     - not counted
   * - S37
     - lane group's whole run on C5 with the history owner bench
     - SIGNOFF OPEN on size alone; mutants 27 of 30 and 18 of 20 (129 minutes at ``-j 4``)
     - +26.1 (sign-off)
     - 0
     - +11.1
     - 118
     - 0
     - 244.1 x 123.1
     - 104,978
   * - S38
     - top's timing audit on C5a (sdc, exceptions, clocks, constrained)
     - passes, 4 of 4 checks (239 minutes at ``-j 4``)
     - not read
     - not read
     - not read
     - 5,130
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S39, S40
     - top's levels, power and drop on C5a
     - levels open on S37's OPEN; power and drop stop on the command's SRAM entry again (tool: rows, 38 minutes at ``-j 3``)
     - not read
     - not read
     - not read
     - 5,130
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S41
     - lane group's mutant check on the owner bench of 9a22d03
     - passes, 28 of 30 and 18 of 20 (7 minutes at ``-j 5``)
     - not read
     - not read
     - not read
     - 118
     - not run
     - 244.1 x 123.1
     - not counted
   * - C6a
     - top of C5's RTL with a clock tree of LVT buffers, a54a5ff and 8fea440; the lane group is C5's
     - GDS
     - +1.0
     - 0
     - +9.9
     - 6,225
     - 0
     - 1,009.5 x 383.4
     - not counted
   * - S42
     - top's timing on C6a (slack, corners, electrical, parasitics)
     - passes, 4 of 4 checks (112 minutes at ``-j 5``)
     - +2.4 (sign-off)
     - 0
     - +1.4
     - 6,225
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - FT6
     - flat timing of C6a from S42 and S37, and port clocks
     - both pass; port clocks within +33.7 ps at SS and +41.3 ps at FF of the groups' port registers
     - +2.4 (flat)
     - 0
     - +2.2 (flat)
     - 6,225
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S43
     - top's DRC on C6a
     - passes (188 minutes at ``-j 6``)
     - not read
     - not read
     - not read
     - 6,225
     - 0 (sign-off)
     - 1,009.5 x 383.4
     - not counted
   * - S44 to S46
     - top's timing audit, routing check and netlist checks on C6a
     - the audit (S44: sdc, exceptions, clocks, constrained, 244 minutes at ``-j 3``), the routing check (S45, 83 minutes) and equiv, structure, crossings, gatesim, placement, grid, macros, rtl and LVS (S46, 62 minutes) pass; goals gives no verdict in S46, which ran without the bench that measures its figure
     - not read
     - not read
     - not read
     - 6,225
     - not read
     - 1,009.5 x 383.4
     - not counted
   * - S47
     - top's whole sign-off run on C6a
     - stopped 44 minutes in on a full build disk (DRC could not write a window; extraction and every check after it in error)
     - not read
     - not read
     - not read
     - 6,225
     - not run
     - 1,009.5 x 383.4
     - not counted
   * - S48
     - top's whole sign-off run on C6a, again
     - stopped unfinished after 239 minutes at ``-j 12``; every check that ended passes but size, power and drop (open); the audit, routing, levels, goals, faults and record not ended
     - +2.4 (sign-off)
     - 0
     - +1.4
     - 6,225
     - 0 (sign-off)
     - 1,009.5 x 383.4
     - not counted
   * - I5
     - our own drop of C6a from S48's instance powers and S37
     - passes: 1.18% at the top, 1.50% with the group (estimates)
     - not read
     - not read
     - not read
     - 6,225
     - not run
     - 1,009.5 x 383.4
     - not counted

From R2 on, overflow is counted over the adjusted capacity of global
route, and no gcell edge of these runs is short of tracks. Routed cell
counts leave out taps, fillers and the groups.

The README's picture is C6a's top after fill, drawn by flow/route_picture.tcl.

Records of the runs that decided something:

- runs/first_synthesis.rst: the cell counts of both levels at their first
  synthesis and after the area work, and the choice of SYMQ_DEPTH.
- runs/throughput.rst: the standard workload's figure through three
  reworks of the copy and history path.
- runs/top_placement_timing.rst: P2 to P3 and on to P7, the top's placed
  paths and the RTL and placement fixes behind them.
- runs/lane_group_first_route.rst: R1 and the later routes of the lane
  group, with the sign-off report.
- runs/top_route.rst: R2, T1 and F1, both levels to GDS with the views
  from the routed group, the top's clock tree, the spine at global route
  and what the first top route needed from the flow.
- runs/first_signoff.rst: S0 to S10d, the sign-off runs of the first full
  pass, what failed in them and what was changed, the clean builds C1
  to C3a, and the flat timing (FT1 to FT3) and own static drop (I1).
- runs/port_defects.rst: the five port-level defects, their regression
  cases and mends, the layouts C4 and C4a of the mended RTL and their
  sign-off runs (S11 to S14).
- runs/signoff.csv: the figures of the last whole sign-off run of each
  level, written by ``signoff run --record``.
- runs/short_mends.rst: the two mends that fell short (report credits
  and symbol queue depth, the history owner's turns), their cases, the
  layouts C5 and C5a and their sign-off runs (S23a on).
- runs/port_clocks.rst: the cause of the port-clock miss at the fast
  corner, the trials of the top's clock tree, the layout C6a and its
  sign-off runs (S42 on).
- runs/copy_chains.rst: the cycle model of the copy chains and the
  remedies behind the four reply credits and source forwarding.
- runs/spine_mutants.rst: the own mutant runs of the spine (R1 to R4),
  which stand in for the top's mutant check.
- runs/top_mutants.rst: M2 and M3, the top's sign-off mutant check since
  it runs, the long_codes run that took the missing catch, and why the
  other survivors stay.
