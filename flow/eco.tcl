# Timing repair on the routed wires, with only the nets that it touched routed again

source flow/corners.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/10_route.odb
read_constraints

set spef $::env(RESULTS_DIR)/10_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_corners 10_eco_before

# master, place and signal nets of every instance before the repair
proc instance_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $records
}
set block [ord::get_db_block]
set before [instance_records]

# Hold buffers that an earlier stage put on a path within the setup margin come out. The tree moved since they went
# in, and on the top they cost the l2_ready paths 18 to 45 ps at SS. Hold repair below keeps the same setup margin,
# so it puts back only the buffers that hold needs, on branches that have room for them.
proc remove_hold_buffers_within {setup_margin} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  set buffers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst ne "" && [string match hold* [get_full_name $inst]]} { dict set buffers [get_full_name $inst] 1 }
    }
  }
  foreach buffer [dict keys $buffers] { remove_buffers $buffer }
  puts "eco: [dict size $buffers] hold buffers on [llength $paths] paths under $setup_margin ps taken out"
}

# Setup is repaired with 10 ps in hand, because flat timing across the hierarchy read the routed top 3.4 ps worse
# than this stage did, and hold repair keeps the same 10 ps, or its buffers take back what setup repair gained.
# Where the settings ask, registers fed by a hardened block's outputs or by the input ports take more, as clock
# uncertainty on their clock pins for the repair alone.
proc registers_fed_from {sources margin} {
  set pins {}
  set ends [find_timing_paths -path_delay max -scenes slow -from $sources -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max [expr {10 + $margin}]]
  foreach end $ends {
    set cell [get_property [get_property $end endpoint] instance]
    if {$cell eq ""} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [get_full_name $cell]] -filter "is_register_clock"] {
      lappend pins $pin
    }
  }
  if {[llength $pins]} { set_clock_uncertainty -setup [expr {30 + $margin}] $pins }
  return $pins
}

global_route -start_incremental
remove_hold_buffers_within 10
set block_fed {}
if {[info exists eco_block_output_margin]} {
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == lane_group"] -filter "direction == output"]
  if {[llength $outputs] == 0} { error "eco: no hardened block outputs for the margin of the settings" }
  set block_fed [registers_fed_from $outputs $eco_block_output_margin]
  puts "eco: [llength $block_fed] registers fed by hardened blocks within [expr {10 + $eco_block_output_margin}] ps take $eco_block_output_margin ps more setup margin"
}
set port_fed {}
if {[info exists eco_input_port_margin]} {
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs] == 0} { error "eco: no input ports for the margin of the settings" }
  set port_fed [registers_fed_from $inputs $eco_input_port_margin]
  puts "eco: [llength $port_fed] registers fed by input ports within [expr {10 + $eco_input_port_margin}] ps take $eco_input_port_margin ps more setup margin"
}
repair_timing -setup -setup_margin 10
if {[llength $block_fed] || [llength $port_fed]} { set_clock_uncertainty -setup 30 [concat $block_fed $port_fed] }
repair_timing -hold -hold_margin 10 -setup_margin 10

# The repairs leave clock gates alone. An enable within 20 ps of setup gets the gate's SLVT flavour, whose setup time
# is shorter. The margin is twice the repair's, since the repair's wires read these enables 5 ps better than the
# routed ones. The top's L2 output gate sits at the far end of the reset from the west edge.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [string match *_SL $master]} continue
  if {[get_property [get_pins [$inst getName]/ENA] slack_max] < 20} {
    set faster [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
    if {$faster ne "NULL"} {
      puts "eco: [$inst getName] from $master to [$faster getName]"
      $inst swapMaster $faster
    }
  }
}

# Cells that the repair left alone are held while the new and resized ones are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# The wires of every net on a new, moved, resized or removed instance go, and are routed again.
set after [instance_records]
set touched {}
dict for {name record} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $record 0 1]} {
    foreach net [lindex $record 2] { dict set touched $net 1 }
  }
}
dict for {name record} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $record 2] { dict set touched $net 1 }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] instances added, [dict size $touched] nets to route again"
global_route -end_incremental

if {[dict size $touched]} {
  set reports $::env(RESULTS_DIR)/reports
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_drc.rpt -verbose 1
}
check_placement -verbose
check_macros

write_db $::env(RESULTS_DIR)/10_eco.odb
write_def $::env(RESULTS_DIR)/10_eco.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_corners 10_eco
