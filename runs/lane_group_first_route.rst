Lane group, first route
=======================

We took the placed lane group through the clock tree, global and detailed routing, the
routed repair, fill and the GDS merge with ``make gds-lane_group``, and ran the full
sign-off on the result. Every stage reads both corners (SS and FF Liberty, with the SRAM's
typical view in each). The RTL moved under us three times during the day, so each run
below names the flow commit and the RTL it was built from. The figures of the flow come
from its stage logs, and those of sign-off from ``build/signoff/lane_group/report.json``.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - RTL
     - synthesis cells
   * - 1
     - ``1fdc546``
     - ``123de21`` with uncommitted edits of the copy engine and history unit
     - 42,793
   * - 3
     - ``1fdc546`` with ungated SRAM leaves and 20-sink clusters (not committed in that form)
     - ``d4aaa77``
     - 43,916
   * - 4
     - ``9ecf5fd``
     - ``56d0057`` (the wider read path), still uncommitted when the run was made
     - 58,141

Run 2 was run 3's flow on an intermediate RTL and is not reported. The picture beside
this record (``lane_group_route.png``) is run 4 after fill, with the cells hidden.

Global route
------------

We judged each run at global route before starting the detailed router. In run 1 the
first routes overflowed by 2,808 tracks on 2,107 gcell edges, and the extra rounds took
that to nothing::

  [INFO GRT-9038] Overflow of the first routes: 2808 tracks on 2107 gcell edges, 298 edges short of tracks.
  Total          1898154        601431           31.69%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (158.5, 52.4) (160.7, 54.7) um: 108% of what detailed routing can fill; 0.2% of the die is above 100%.

Timing on the global routes was met at both corners after repair (setup +24.2 ps at SS,
hold +10.4 ps at FF). The detailed router then ended with no violation after five
iterations, and the routed repair added 980 hold buffers at FF and rerouted their 2,299
nets without a violation.

Sign-off of run 1
-----------------

The full run (``signoff run signoff/lane_group.toml -j 8``) took about 35 minutes and ended in
``SIGNOFF FAIL``, with 17 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - slack
     - pass
     - setup +55.0 ps (func, SS), hold +10.1 ps (FF)
   * - routing, drc, lvs
     - pass
     - 0 router violations, 0 DRC markers judged (22,813 in rules that stock blocks break)
   * - placement, grid, macros, electrical, sdc, corners, parasitics
     - pass
     - utilisation 71.8%, 52,074 placed cells
   * - equiv
     - fail
     - 2 of 450 macro inputs differ: the ``clk`` pins of two table SRAMs
   * - rtl
     - fail
     - the same two pins, and 521 of 11,354 registers in the copy engine
   * - clocks
     - fail
     - clock slew 70.0 ps at TT (limit 60), 78 of 11,362 pins over
   * - structure
     - fail
     - 11 unread inputs (``hr_req_in_word``, ``hw_in_word``)
   * - bench, gatesim, coverage, mutants, power, ir
     - fail or error
     - the workload failed on the RTL itself, so no power or drop was computed
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the lane group

Cause and fix
-------------

The two failures in our reach both came from the way the SRAMs are clocked. The clock
tree stage takes the SRAM clock pins off the net while the tree is built, so that the
builder does not give them a tree of their own, and then hangs each one on the nearest
leaf. In run 1 the nearest leaf of two SRAMs was behind a clock gate, which changed their
clock function, and the checks caught it at their ``clk`` pins. We now take only leaves
that reach the root through buffers alone. Run 3 then passed ``equiv``, but its clock
slew rose to 107.5 ps (51 pins over), all on the leaves that carry an SRAM. The SRAM
clock pin is 25 fF, as much as 57 register clock pins, and the leaf buffers were sized
for a dozen registers. Smaller clusters (20 sinks within 30 um) did not help, since the
load is a single pin. Since ``9ecf5fd`` each SRAM has a ``BUFx12f`` of its own beside the
leaf buffer, fed from the leaf's input net, so it keeps the registers' latency without
loading their leaf.

Before the run we also had to fix the floorplan. The macros sat exactly at the core
corner, which put their M4 pins half a track pitch off the M4 tracks, and the router
found no way into any of the 802 SRAM pins (``DRT-0073``). ``place_macro`` without
``-exact`` lifts them by 24 nm onto the tracks (``f331023``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
     - run 4
   * - setup slack at sign-off (SS)
     - +55.0 ps
     - +43.1 ps
     - +36.9 ps
   * - hold slack at sign-off (FF)
     - +10.1 ps
     - +11.9 ps
     - +12.0 ps
   * - SRAM clock pins unlike the netlist
     - 2
     - 0
     - 0
   * - clock slew at TT
     - 70.0 ps (78 pins over)
     - 107.5 ps (51 pins over)
     - 33.0 ps (0 of 13,350 pins over)
   * - setup / hold after the routed repair (flow, SS / FF)
     - +45.4 / +10.7 ps
     - +37.4 / +12.9 ps
     - +23.3 / +12.2 ps
   * - overflow after global route
     - 0
     - 1 track
     - 3 tracks, within the reserve
   * - router violations
     - 0
     - 0
     - 0
   * - die area
     - 18,478 um2
     - 18,270 um2
     - 22,290 um2 (derived from the larger netlist)

On run 4 we ran only ``equiv``, ``clocks``, ``slack`` and ``electrical`` (``--only``), and
all four passed, with a clock skew of 25.9 ps and a latency of 242.5 ps at SS. Run 4 is on
a netlist a third larger than the others, so its slack is not comparable with theirs.

Not checked
-----------

ASAP7's LEF has no antenna rules, so the antenna repair and sign-off's ``antenna`` check
have nothing to judge. The SRAM has no GDS in the platform, so the merged GDS holds it as
an empty cell, and DRC and LVS take it as a black box from its LEF pins. Power and IR
drop were not computed, because the workload failed on the RTL of run 1. The RTL and
bench failures, the 521 registers that ``rtl`` reports and the unread inputs belong to
the RTL of the day and were left to their owners. Metal density is not judged (the
router reports the M5 and Pad density rules as unmet by any step). The hold repair is
heavy: about 5,200 hold buffers in run 4 before the routed repair added 1,193 more, most
of them on scan paths at FF with the 10 ps margin.
