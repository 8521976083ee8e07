# Top, scan shift mode: every port has 2 ns at 10 ns

set clock_period 10000
set in_budget 2000
set status_budget 2000
set l2_budget 2000
set test_budget 2000
set chain_budget 2000
source [file join [file dirname [info script]] common.sdc]

# Every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] dcmp_budgets.sdc]
