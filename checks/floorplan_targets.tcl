# Placed or final layout against the floorplan and scan targets of the specification
#
# Run in openroad with LEVEL (lane_group or dcmp), DEF, LEFS (technology
# first), SETTINGS (the level's flow settings) and, for a routed layout,
# STAGE=final. Exits with an error once every target has been looked at.

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} { return [expr {$value / $::dbu}] }
proc miss {text} { lappend ::failures $text; puts "MISS $text" }

# outline
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "outline %.2f x %.2f um" $width $height]

# instances by kind
set macros {}
set blocks {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend macros $inst
  } elseif {[$master isBlock]} {
    lappend blocks $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# routing layers of the flow's settings
set top_layer [lindex [split $signal_layers -] end]
set wanted_top [dict get {lane_group M6 dcmp M7} $level]
if {$top_layer ne $wanted_top} { miss "signal routing ends on $top_layer, not $wanted_top" }

# pins: the side of each port
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

if {$level eq "lane_group"} {
  set ratio [expr {$width / $height}]
  if {$ratio < 1.8 || $ratio > 2.2} { miss [format "aspect ratio %.2f is not about 2:1" $ratio] }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set side [pin_side $bterm]
    if {$side ne "north"} { miss "pin [$bterm getName] is on the $side side, not the north edge" }
  }

  # macros: six upright in one row along the south edge, facing pairs
  if {[llength $macros] != 6} { miss "[llength $macros] SRAM macros, not 6" }
  set row_y {}
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { miss "macro [$inst getName] stands $orient, not upright" }
    lappend row_y [[$inst getBBox] yMin]
  }
  if {[llength [lsort -unique $row_y]] != 1} { miss "macros are not in one row" }
  set by_x [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros]
  set names [lmap inst $by_x { expr {[string match *history* [$inst getName]] ? "bank" : "table"} }]
  if {$names ne {table table bank bank table table}} { miss "macro order west to east is $names" }
  foreach {west east} $by_x {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { miss "pair [$west getName] and [$east getName] does not face its pins inward" }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts [format "channel %.3f um between %s and %s" $channel [$west getName] [$east getName]]
    if {$channel < 10.0 || $channel > 14.0} { miss [format "pin channel of %.2f um, not about 12" $channel] }
    if {abs($channel - $macro_channel) > $site_width} { miss [format "pin channel of %.3f um, not the %.3f um of the settings" $channel $macro_channel] }
  }

  # logic between the pairs, where lanes and the copy engine sit in front of their macros
  foreach west [lmap index {1 3} {lindex $by_x $index}] east [lmap index {2 4} {lindex $by_x $index}] {
    if {$east eq ""} continue
    puts [format "gap %.3f um between %s and %s" [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] [$west getName] [$east getName]]
  }

  # keep-outs: no standard cell inside a macro's halo
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} { continue }
      set other [$cell getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        miss "cell [$cell getName] lies in the keep-out of [$inst getName]"
        break
      }
    }
  }

  # utilization: cell area, taps included, over the core less the macros
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "utilization %.1f%% (cells %.0f um2 over %.0f um2)" $utilization $cell_area $free_area]
  # The clock tree and repair have taken their room in a final layout, so the bound holds at placement only.
  if {$utilization > 65.0 && $stage ne "final"} { miss [format "utilization %.1f%% leaves no room for the clock tree and repair" $utilization] }
  set chains_wanted 16
} else {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set wanted [expr {[string match l2_* $name] ? "east" : "west"}]
    set side [pin_side $bterm]
    if {$side ne $wanted} { miss "pin $name is on the $side side, not $wanted" }
  }

  # groups: two rows of four, the north row mirrored, narrow channels
  if {[llength $blocks] != 8} { miss "[llength $blocks] lane groups, not 8" }
  foreach inst $blocks {
    regexp {u_group([0-9])} [$inst getName] -> number
    set wanted [expr {$number < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} { miss "[$inst getName] stands [$inst getOrient], not $wanted" }
    set group($number) [$inst getBBox]
  }
  if {[array size group] != 8} { miss "lane groups numbered [lsort [array names group]], not 0 to 7" }

  # The floorplan puts each group on the site grid and place_macro then moves it east onto the top's tracks. The moves
  # repeat with the least common multiple of the vertical track pitches of the layers that hold the group's pins (M3
  # and M5: 0.144 um), so a channel may differ from the settings by up to that much.
  proc gcd {a b} { while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
  set group_pitch 0
  if {[llength $blocks] > 0} {
    set pin_layers {}
    foreach mterm [[[lindex $blocks 0] getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {[$layer getDirection] eq "VERTICAL"} { dict set pin_layers [$layer getName] $layer }
        }
      }
    }
    set period 1
    dict for {name layer} $pin_layers {
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL" || $grid eq ""} { miss "no track grid on $name, a layer of the group's pins"; continue }
      set xs [$grid getGridX]
      if {[llength $xs] < 2} { miss "no vertical tracks on $name, a layer of the group's pins"; continue }
      set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
      set period [expr {$period * $step / [gcd $period $step]}]
    }
    if {[dict size $pin_layers] == 0} { miss "the group's pins lie on no vertical layer" }
    set group_pitch [um $period]
    puts [format "track period %.3f um on the vertical layers of the group's pins (%s)" $group_pitch [join [dict keys $pin_layers] " "]]
  }

  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 2] east [lrange $row 1 3] {
      if {![info exists group($west)] || ![info exists group($east)]} continue
      set channel [um [expr {[$group($east) xMin] - [$group($west) xMax]}]]
      puts [format "channel %.3f um between groups %d and %d" $channel $west $east]
      if {$channel > 12.0} { miss [format "channel of %.2f um between groups %d and %d" $channel $west $east] }
      if {abs($channel - $group_channel) > $group_pitch + 0.0005} { miss [format "channel of %.3f um between groups %d and %d, not the %.3f um of the settings" $channel $west $east $group_channel] }
    }
  }

  # the spine between the rows, at least the settings' height and at most a row more
  foreach column {0 1 2 3} {
    set north [expr {$column + 4}]
    if {![info exists group($column)] || ![info exists group($north)]} continue
    set spine [um [expr {[$group($north) yMin] - [$group($column) yMax]}]]
    puts [format "spine %.3f um between groups %d and %d" $spine $column $north]
    if {$spine < $spine_height || $spine >= $spine_height + $row_height} { miss [format "spine of %.3f um between groups %d and %d, not the %.3f um of the settings" $spine $column $north $spine_height] }
  }
  set chains_wanted 160
}

# scan chains: from scan_in[c] through scan flops to scan_out[c], across
# buffers and inverters that repair may have put on the chain (at the
# routed top also clock inverters, CKINVDC)
proc chain_step {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 200 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return [list end $net] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && $pin eq "SI"} { return [list flop [[$inst findITerm QN] getNet]] }
        if {[[$inst getMaster] isBlock] && [regexp {scan_in\[([0-9]+)\]} $pin -> inner]} {
          return [list block [[$inst findITerm "scan_out\[$inner\]"] getNet]]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set frontier $further
  }
  return [list open ""]
}

set chained 0
set longest 0
for {set chain 0} {$chain < $chains_wanted} {incr chain} {
  set port "scan_out\[$chain\]"
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} { miss "scan_in\[$chain\] is missing or open"; continue }
  set net [$start getNet]
  set length 0
  set kind ""
  for {set step 0} {$step < 20000} {incr step} {
    lassign [chain_step $net $port] kind net
    if {$kind eq "flop"} { incr length }
    if {$kind in {end open} || $net eq "NULL"} { break }
  }
  if {$kind ne "end"} { miss "chain $chain does not reach $port (after $length flops)"; continue }
  set chained [expr {$chained + $length}]
  if {$length > $longest} { set longest $length }
  if {$length > $scan_chain_limit} { miss "chain $chain holds $length flops, above $scan_chain_limit" }
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
puts "scan: $chained of $scan_flops own scan flops on $chains_wanted chains, the longest $longest"
if {$chained != $scan_flops} { miss "[expr {$scan_flops - $chained}] scan flops are on no chain" }

if {[llength $failures]} {
  puts "FLOORPLAN TARGETS MISSED: [llength $failures]"
  exit 1
}
puts "FLOORPLAN TARGETS MET"
