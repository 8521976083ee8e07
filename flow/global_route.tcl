# Global route, repair on its wires and antennas

source flow/corners.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/8_cts.odb
read_constraints

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock M4-M6
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 9_groute_first

# repair on the routes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# The kit's LEF has no antenna rules, so this finds nothing on ASAP7 and check_antennas refuses to run.
repair_antennas -jumper_only
check_placement -verbose
check_constrained

estimate_parasitics -global_routing
report_corners 9_groute

write_db $::env(RESULTS_DIR)/9_groute.odb
write_def $::env(RESULTS_DIR)/9_groute.def
