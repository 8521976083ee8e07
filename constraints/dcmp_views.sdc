# Top for its timing views

# The views are written without port drivers, because the timing model would count the clock port's driver into every arc.
set clock_period 1111
set in_budget 500
set status_budget 555
set l2_budget 720
set test_budget 300
set chain_budget 100
source [file join [file dirname [info script]] common.sdc]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dcmp_budgets.sdc]
