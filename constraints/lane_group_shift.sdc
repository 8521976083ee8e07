# Lane group, scan shift mode

set clock_period 10000
set port_budget 2000
source [file join [file dirname [info script]] lane_group_base.sdc]

# Every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lane_group_drivers.sdc]
source [file join [file dirname [info script]] lane_group_budgets.sdc]
