# Repair, detailed placement and the placed timing

source flow/load.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $::env(RESULTS_DIR)/6_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The edge regions have placed their units in global placement. Legalization holds a region as a fence, so it
# would pull back the unit's cells that repair moved (200 um on the parser's word count) and push every other cell
# out, port and hold buffers among them (60 um away from the west edge's ports); the regions go here.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Each port gets its own buffer, so that a port path's wire does not load the register behind it.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
global_connect
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_constrained

estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area
report_cell_counts $reports/place_cells.rpt
report_key_paths $reports/place_paths.rpt $key_paths

write_db $::env(RESULTS_DIR)/7_place.odb
write_def $::env(RESULTS_DIR)/7_place.def
write_verilog $::env(RESULTS_DIR)/7_place.v
