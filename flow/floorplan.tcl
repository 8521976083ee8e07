# Floorplan: the level's outline, macros and pins

source flow/load.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
source flow/reports.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/$::env(DESIGN_NAME)/floorplan.tcl
check_macros
report_cell_counts $::env(RESULTS_DIR)/reports/synth_cells.rpt

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
