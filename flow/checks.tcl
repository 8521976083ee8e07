# Flow guards: each stops the stage with an error

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed in place" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
  }
  foreach first $macros {
    set box [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set other [$second getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "check: [llength $macros] macros legal"
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]" }
  foreach net {VDD VSS} { check_power_grid -net $net }
  puts "check: supplies connected"
}

proc check_constrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock }
  if {[regexp {There (?:is|are) [0-9]+ (?:unconstrained|unclocked)[^\n]*} $text found]} { error "constraints leave endpoints open: $found" }
  puts "check: every endpoint constrained"
}
