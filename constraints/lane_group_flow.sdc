# Lane group for placement and repair: the functional clock with scan_en left free, so that shift paths get hold repair too

set clock_period 1111
set port_budget 400
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] lane_group_sram.sdc]
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] lane_group_budgets.sdc]

# scan_en is held low in functional mode and has 8 ns in shift, so its paths get the shift period of nine functional
# cycles for setup, while hold stays at the launch edge.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
