# Top outline: two rows of four lane groups on either side of the spine, and the pins

set groups [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
if {[llength $groups] != 8} { error "floorplan: expected eight lane groups, found $groups" }

# die from the group outline: four groups and three channels wide, two groups and the spine high
set group_master [[$block findInst [lindex $groups 0]] getMaster]
set group_width [expr {double([$group_master getWidth]) / $dbu}]
set group_height [expr {double([$group_master getHeight]) / $dbu}]
# place_macro below moves each group up to a track pitch east onto the top's tracks, so the core has a micron to spare.
set core_width [expr {ceil((4 * $group_width + 3 * $group_channel + 1.0) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $group_height + $spine_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: groups %.3f x %.3f um, die %.3f x %.3f um" $group_width $group_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# groups 0 to 3 west to east in the south row, 4 to 7 above them in the north row, mirrored so that their pins face the spine.
# place_macro moves each group by less than a track pitch so that its pins lie on the top's tracks; placed exactly on
# the site grid, 4,564 group pins had no access point for the router (DRT-0073).
set north_row [expr {$core_margin + $core_height - $group_height}]
foreach name $groups {
  regexp {([0-9]+)$} $name -> number
  set column [expr {$number % 4}]
  set x [expr {$core_margin + $column * ($group_width + $group_channel)}]
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  if {$number < 4} {
    place_macro -macro_name $name -location [list $x $core_margin] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_row] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# The top's own cells go in the spine alone, so the rows over the groups and their channels are removed.
set spine_bottom [expr {$core_margin + $group_height + $macro_halo}]
set spine_top [expr {$north_row - $macro_halo}]
foreach row [$block getRows] {
  set y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
  if {$y < $spine_bottom || $y + $row_height > $spine_top} { odb::dbRow_destroy $row }
}

# The parser with its input register sits at the west end of the spine and the L2 skid stage at the east end, so that
# the port paths see short wires. Each goes into an inclusive region there for global placement.
foreach {unit side width} $edge_regions {
  set x0 [expr {$side eq "west" ? $core_margin : $core_margin + $core_width - $width}]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
    [expr {round(($x0 + $width) * $dbu)}] [expr {round($spine_top * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]]} { $group addInst $inst }
  }
  puts "floorplan: [llength [$group getInsts]] cells of $unit at the $side end of the spine"
}

# pins: input, status and scan on the west edge and the L2 stream on the east edge, all within the spine
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach {side prefixes} [list left $west_pins right $east_pins] {
  set names [concat {*}[lmap prefix $prefixes { lsearch -all -inline -glob $ports $prefix* }]]
  set start $spine_top
  foreach prefix $prefixes {
    set group [lsearch -all -inline -glob $ports $prefix*]
    set end [expr {$start - ($spine_top - $spine_bottom) * [llength $group] / [llength $names]}]
    set_io_pin_constraint -pin_names $group -region $side:[format %.3f $end]-[format %.3f $start]
    set start $end
  }
}
place_pins -hor_layers $pin_layers -ver_layers M5
