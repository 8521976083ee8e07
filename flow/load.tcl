# Technology, cells and macros at the slow corner

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set_dont_use $::env(DONT_USE_CELLS)

# The kit's LEF gives M8 and M9 no resistance, which stops the power grid analysis; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
