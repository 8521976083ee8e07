# Flat timing of one mode at one corner, every level from its own final netlist and parasitics
#
# Run in the timer with DESIGN, MODE, CORNER (SS or FF), LIBS, NETLISTS, SPEF, SDC and, for a top with
# hardened blocks, BLOCKS (instance names), BLOCK_SPEF and BLOCK_SDC, the blocks' own constraints that
# hold flat as well. ARRIVALS, where set, names the file that takes the clock arrival at every register
# on a port path of either level.

suppress_msg 1212
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(DESIGN)

# Each net is reduced as it is read, since the top holds nine extractions at once.
read_spef -reduce $::env(SPEF)
set ::blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
foreach block $blocks { read_spef -reduce -path $block $::env(BLOCK_SPEF) }
report_parasitic_annotation -report_unannotated

# The port budgets count from the register nearest the mean arrival of the built tree. The top's sign-off sees each
# hardened block as a macro, so its mean is over the top's own registers; here the blocks' registers are leaf cells,
# and the helper that the SDC sources would count them too and choose another register. Each time a file is sourced,
# the helper's list of registers is given a filter that leaves out every register inside a block instance, so that
# both count from the same register.
proc own_register {pin} {
  set name [get_full_name $pin]
  foreach block $::blocks { if {[string match "$block/*" $name]} { return 0 } }
  return 1
}

proc keep_own_registers {args} {
  if {![llength $::blocks]} return
  # the helper in the place-and-route tool's timer: {corner {pin latency}}
  if {[info commands ::clock_arrival::sinks] ne "" && ![string match *own_register* [info body ::clock_arrival::sinks]]} {
    catch {rename ::clock_arrival::all_sinks {}}
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
      set found {}
      dict for {corner pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin time} $pins { if {[own_register $pin]} { dict set found $corner $pin $time } }
      }
      return $found
    }
  }
  # the helper in OpenSTA: {clock {pin {corner latency}}}
  if {[info commands ::clock_arrival::latencies] ne "" && ![string match *own_register* [info body ::clock_arrival::latencies]]} {
    catch {rename ::clock_arrival::all_latencies {}}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins { if {[own_register $pin]} { dict set found $clock $pin $corners } }
      }
      return $found
    }
  }
}
trace add execution source leave keep_own_registers

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(BLOCK_SDC)] ? $::env(BLOCK_SDC) : {}}] { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Not every timer keeps the register that the SDC's budgets counted from, so it is asked for again.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set words [at_mean_arrival [get_name $clock]]
    if {[dict exists $words -reference_pin]} { puts "flat reference [get_full_name [dict get $words -reference_pin]]" }
  }
}

# setup at the slow corner, hold at the fast one
set side [expr {$::env(CORNER) eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# Path ends live only until the next search, so the worst one is read out at once.
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} { error "no constrained path" }
set line [format "flat %s %s %s slack %.3f" $::env(MODE) $::env(CORNER) $check [get_property $worst slack]]
set ends [format "from %s to %s" [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "%s tns %.3f failing %d %s" $line $tns [sta::endpoint_violation_count $side] $ends]

if {![info exists ::env(ARRIVALS)]} {
  puts "flat done"
  exit
}

# Registers on port paths are found by walking the timing graph from a port or block pin through wires and
# gates, backwards to the clock pins of the launching registers or forwards to those of the capturing ones.
proc edges {vertex direction} {
  set found {}
  set iterator [$vertex ${direction}_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {![$edge is_disabled_constraint] && ![$edge is_disabled_constant] && ![$edge is_disabled_loop]} { lappend found $edge }
  }
  $iterator finish
  return $found
}

proc registers {pins backwards} {
  set found {}
  set seen {}
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    foreach vertex [$pin vertices] {
      foreach edge [edges $vertex in] {
        set role [$edge role]
        if {$role eq ($backwards ? "Reg Clk to Q" : "setup")} { dict set found [$edge from_pin] 1 }
        if {$backwards && $role in {wire combinational}} { lappend pins [$edge from_pin] }
      }
      if {$backwards} continue
      foreach edge [edges $vertex out] {
        if {[$edge role] in {wire combinational}} { lappend pins [$edge to_pin] }
      }
    }
  }
  dict keys $found
}

# nominal arrival of the rising clock edge, midway between the early and the late one, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc leaf_pins {pin} {
  set pins {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] || [$other is_top_level_port]} { lappend pins $other }
  }
  $connected finish
  return $pins
}

proc clock_gate {pin} {
  foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $out]} { return 1 }
  }
  return 0
}

# One line a register: the level it sits in, the port or block it faces, and its arrival. The scan enable
# is held in this mode and reaches every scan flop, so it is left out with the clock. Clock gates sit ahead
# of their registers in the tree on purpose, so they are counted apart.
set out [open $::env(ARRIVALS) w]
set gates {}
proc record {facing pins} {
  foreach pin $pins {
    if {[clock_gate $pin]} {
      dict set ::gates [get_full_name $pin] 1
      continue
    }
    set name [get_full_name $pin]
    set inside [expr {[regexp {^([^/]+)/} $name -> block] && $block in $::blocks ? $block : $::env(DESIGN)}]
    puts $::out [format "%s\t%s\t%s\t%s\t%.3f" $::env(CORNER) $inside $facing $name [arrival $pin]]
  }
}

set skipped {clk scan_en}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regsub {\[.*} $name {}] in $skipped} continue
  set pin [sta::get_port_pin $port]
  record port [registers [list $pin] [expr {[get_property $port direction] ne "input"}]]
}

foreach block $blocks {
  foreach pin [get_pins $block/*] {
    if {[regsub {\[.*} [lindex [split [get_full_name $pin] /] end] {}] in $skipped} continue
    set leaves [leaf_pins $pin]
    record $block [registers [lmap leaf $leaves { expr {[$leaf is_driver] ? $leaf : [continue]} }] 1]
    record $block [registers [lmap leaf $leaves { expr {[$leaf is_load] ? $leaf : [continue]} }] 0]
  }
  foreach leaf [leaf_pins [get_pins $block/clk]] {
    if {[string match $block/* [get_full_name $leaf]]} {
      puts $out [format "%s\t%s\tclock\t%s\t%.3f" $::env(CORNER) $block [get_full_name $leaf] [arrival $leaf]]
    }
  }
}
close $out
puts "flat clock gates on port paths left out: [dict size $gates]"
puts "flat done"
