# Lane group views at one corner: Liberty timing model, and the abstract LEF with the slow session

source flow/load.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_FROM).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The routed group is timed on its own clock tree and extracted wires, so that its model carries the tree's insertion
# delay. The placed group has ideal clocks and estimated wires, for a top that starts before the group is routed.
set ::clock_tree_built [expr {$::env(VIEWS_FROM) eq "11_final"}]
if {$::clock_tree_built} {
  read_spef $::env(RESULTS_DIR)/11_final.spef
  read_sdc constraints/lane_group_views.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/lane_group_views.sdc
  estimate_parasitics -placement
}

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name lane_group_$::env(CORNER) -cell_name lane_group $views/lane_group_$::env(CORNER).lib

# Every layer that the group uses is blocked over its whole area, so that the top routes across it on M7 alone.
if {$::env(CORNER) eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/lane_group.lef }
