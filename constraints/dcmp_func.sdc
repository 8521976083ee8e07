# Top, functional mode

set clock_period 1111
set in_budget 500
set status_budget 555
set l2_budget 720
set test_budget 300
# The chain ports carry no data in this mode, so they get only a token outside delay and
# each path has most of its own cycle.
set chain_budget 100
source [file join [file dirname [info script]] common.sdc]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] dcmp_budgets.sdc]
