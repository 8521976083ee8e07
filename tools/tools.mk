# Team tools: synthesis (gatesyn), place and route (laypnr), simulation (poppy), equivalence (eqcheck)

RUN_SYNTH = gatesyn tools/synth.tcl
RUN_STAGE = laypnr --no-guess -threads $(NUM_CORES) -exit tools/stage.tcl
RUN_OPENROAD = laypnr -threads $(NUM_CORES) -exit

# end-of-run checks of each layout stage
2_floorplan_CHECKS =
3_pdn_CHECKS = power_grid
4_scan_CHECKS =
5_global_CHECKS =
6_stitch_CHECKS = clocked timed
7_place_CHECKS = placement clocked timed
