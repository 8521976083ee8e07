# Top for placement and repair: the functional clock with scan_en left free, so that shift paths get hold repair too

set clock_period 1111
set in_budget 500
set status_budget 555
set l2_budget 720
set test_budget 300
# The chain ports carry no data in this mode, so they get only a token outside delay and
# each path has most of its own cycle.
set chain_budget 100
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] dcmp_budgets.sdc]

# scan_en is held low in functional mode and has 8 ns in shift, so its paths get the shift period of nine functional
# cycles for setup, while hold stays at the launch edge.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
