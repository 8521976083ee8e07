# Lane group, scan shift mode: every port has 2 ns at 10 ns

set clock_period 10000
set port_budget 2000
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] lane_group_sram.sdc]

# Every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] lane_group_budgets.sdc]
