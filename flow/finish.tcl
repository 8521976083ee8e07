# Filler cells and the final database, DEF, netlist and parasitics

source flow/corners.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/10_eco.odb

# Plain fillers of every Vt, because a gap beside an LVT or SLVT cell takes a filler of that implant. Decap cells
# are left out, since their M1 can break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_macros
check_supplies

write_db $::env(RESULTS_DIR)/11_final.odb
write_def $::env(RESULTS_DIR)/11_final.def
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# One set of extraction rules serves every corner of the kit. The via values come from the platform's wire settings.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/11_final.spef
