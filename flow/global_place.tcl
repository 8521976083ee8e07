# Global placement

source flow/load.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
read_db $::env(RESULTS_DIR)/4_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

write_db $::env(RESULTS_DIR)/5_global.odb
write_def $::env(RESULTS_DIR)/5_global.def
