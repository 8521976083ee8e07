# Taps and power grid

source flow/load.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)

# taps, with the rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/$::env(DESIGN_NAME)/grid.tcl
pdngen
check_supplies

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
