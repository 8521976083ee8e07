# Lane group outline, macros and pins

# core from the macro area and twice the cell area of the synthesized netlist, about 2:1
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$macro_area + 2 * $cell_area}]
set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set sites [expr {round($core_aspect * $rows * $row_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The CRC revision keeps the base revision's outline, so a frozen core in the settings wins over the derived one.
if {[llength $frozen_core]} { lassign $frozen_core core_width core_height }
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.3f x %.3f um" $macro_area $cell_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# macros: table copy A, the history banks and table copy B from west to east
set banks [lsort [lsearch -all -inline -glob $macros *history*]]
set tables [lsort [lsearch -all -inline -not -glob $macros *history*]]
if {[llength $tables] != 4 || [llength $banks] != 2} {
  error "floorplan: expected four table macros and two history banks, found $macros"
}
set pairs [list [lrange $tables 0 1] $banks [lrange $tables 2 3]]

# Each pair faces its pins into a channel: the west macro is mirrored (MY), the east one upright (R0).
# The outer pairs sit flush with the core's edges, so that no short row is left beside them without a tap.
# place_macro then lifts each macro by half an M4 pitch (24 nm), so that its M4 pins lie on tracks. Placed
# exactly at the core's corner they sit between tracks, and the router finds no way into them (DRT-0073).
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set east_pair [expr {$core_margin + floor(($core_width - $pair_width) / $site_width) * $site_width}]
set middle_pair [expr {$core_margin + round(($east_pair - $core_margin) / 2 / $site_width) * $site_width}]
foreach pair $pairs x [list $core_margin $middle_pair $east_pair] {
  lassign $pair west east
  place_macro -macro_name $west -location [list $x $core_margin] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $macro_width + $macro_channel}] $core_margin] -orientation R0
}
foreach name $macros { [$block findInst $name] setPlacementStatus FIRM }

# pins: every port on the north edge, grouped by prefix in data-flow order, unless the settings keep a frozen placement
if {[file exists $frozen_pins]} {
  set tech [ord::get_db_tech]
  set file [open $frozen_pins]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "frozen pins: no port $name in this netlist" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "frozen pins: port [$bterm getName] has no pin in $frozen_pins" }
  }
} else {
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
  set edge_length [expr {$die_width - 2 * $pin_corner_gap}]
  set start $pin_corner_gap
  foreach prefix $pin_order {
    set group [lsearch -all -inline -glob $ports $prefix*]
    set end [expr {$start + $edge_length * [llength $group] / [llength $ports]}]
    set_io_pin_constraint -pin_names $group -region top:[format %.3f $start]-[format %.3f $end]
    set start $end
  }
  place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $pin_corner_gap
}

# The pins as placed, one a line with layer and box in database units; a copy at the settings' path freezes them.
set record [open $::env(RESULTS_DIR)/pins.txt w]
puts $record "# Lane group pins as placed: port, layer and box in database units. Written by flow/lane_group/floorplan.tcl."
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $record [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $record
