# Views of a level at one corner: Liberty timing model, and the abstract LEF with the slow session

source flow/load.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_FROM).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set design $::env(DESIGN_NAME)

# The routed level is timed on its own clock tree and extracted wires, so that its model carries the tree's insertion
# delay. The placed group has ideal clocks and estimated wires, for a top that starts before the group is routed.
set ::clock_tree_built [expr {$::env(VIEWS_FROM) eq "11_final"}]
if {$::clock_tree_built} {
  read_spef $::env(RESULTS_DIR)/11_final.spef
  read_sdc constraints/${design}_views.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/${design}_views.sdc
  estimate_parasitics -placement
}

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $views/${design}_$::env(CORNER).lib

# Every layer that the level uses is blocked over its whole area, so that the level above routes across it on the
# layers above alone.
if {$::env(CORNER) eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$design.lef }
