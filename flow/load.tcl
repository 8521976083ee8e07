# Technology, cells and macros at the slow corner

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set_dont_use $::env(DONT_USE_CELLS)
