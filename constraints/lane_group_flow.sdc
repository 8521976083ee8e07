# Lane group for placement and repair: the functional clock with scan_en left free, so that shift paths get hold repair too

set clock_period 1111
set port_budget 400
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] lane_group_sram.sdc]
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] lane_group_budgets.sdc]
