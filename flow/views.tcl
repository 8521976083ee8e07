# Lane group views at one corner: Liberty timing model, and the abstract LEF with the slow session

source flow/load.tcl
read_db $::env(RESULTS_DIR)/7_place.odb
read_sdc constraints/lane_group_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name lane_group_$::env(CORNER) -cell_name lane_group $views/lane_group_$::env(CORNER).lib

# Every layer that the group uses is blocked over its whole area, so that the top routes across it on M7 alone.
if {$::env(CORNER) eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/lane_group.lef }
