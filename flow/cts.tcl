# Clock tree, then setup and hold repair at both corners

source flow/corners.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so their
# clock pins are taken off the net while it runs. The top has none, and its lane groups stay on the net as sinks
# whose insertion delay the builder takes from their timing model.
set block [ord::get_db_block]
set sram_clocks [lmap inst [$block getInsts] { expr {[string match fakeram* [[$inst getMaster] getName]] ? [$inst findITerm clk] : [continue]} }]
set root [expr {[llength $sram_clocks] ? [[lindex $sram_clocks 0] getNet] : "NULL"}]
foreach pin $sram_clocks { $pin disconnect }

set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
if {[info exists clock_buffers]} { lappend tree_options -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers }
clock_tree_synthesis {*}$tree_options

# A leaf behind a clock gate would stop the SRAM whenever the gate does, so only leaves that reach the root
# through buffers alone are taken.
proc ungated {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

# Each SRAM gets a buffer of its own beside the ungated leaf buffer nearest its clock pin, fed from the same net,
# so that it is clocked with those registers. Its clock pin (25 fF) hung on the leaf itself had slowed the leaf's
# edges to 107 ps at the typical corner, against a limit of 60.
set leaves {}
foreach inst [expr {[llength $sram_clocks] ? [$block getInsts] : {}}] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL" || [dict exists $leaves $net] || $net eq $root} continue
  if {[ungated $net $root]} { dict set leaves $net [[$net getFirstOutput] getInst] }
}
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance inf
  dict for {net driver} $leaves {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no ungated leaf for [[$pin getInst] getName]" }
  set name clkbuf_sram_[llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: [[$pin getInst] getName] clocked through $name beside [$best getName], %.1f um away" [ord::dbu_to_microns $best_distance]]
}
global_connect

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
