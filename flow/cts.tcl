# Clock tree, then setup and hold repair at both corners

source flow/corners.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so their
# clock pins are taken off the net while it runs.
set block [ord::get_db_block]
set sram_clocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst findITerm clk] : [continue]} }]
foreach pin $sram_clocks { $pin disconnect }

set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis {*}$tree_options

# Each SRAM goes onto the leaf net of the register tree whose buffer is nearest its clock pin.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL" || [dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves $net [[$driver getInst] getLocation]
  }
}
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance inf
  dict for {net location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: [[$pin getInst] getName] clocked from [$best getName], %.1f um away" [ord::dbu_to_microns $best_distance]]
}

read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1

# Hold is repaired with 10 ps in hand, because flat timing at the top reads a group's hold a few ps worse.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_macros
check_constrained

estimate_parasitics -placement
report_corners 8_cts

write_db $::env(RESULTS_DIR)/8_cts.odb
write_def $::env(RESULTS_DIR)/8_cts.def
