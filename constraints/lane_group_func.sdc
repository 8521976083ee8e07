# Lane group, functional mode

set clock_period 1111
set port_budget 400
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] lane_group_sram.sdc]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] lane_group_budgets.sdc]
