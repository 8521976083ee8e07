# Detailed route and its timing on extracted wires

source flow/corners.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
read_db $::env(RESULTS_DIR)/9_groute.odb
read_constraints

set reports $::env(RESULTS_DIR)/reports
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/10_route.odb
write_def $::env(RESULTS_DIR)/10_route.def

# Extraction comes after the checkpoint, because it drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/10_route.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/10_route.spef }
report_corners 10_route
