# SDC view of a routed level in one mode, with the port budgets resolved against its clock tree

source flow/load.tcl
read_db $::env(RESULTS_DIR)/11_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/11_final.spef

set design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc constraints/${design}_$::env(MODE).sdc
set_propagated_clock [all_clocks]

file mkdir $::env(RESULTS_DIR)/views
write_sdc -no_timestamp $::env(RESULTS_DIR)/views/${design}_$::env(MODE).sdc
