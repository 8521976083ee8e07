# Cell counts by unit and threshold voltage, and utilization as cell area (taps included) over the core less the macros

proc report_cell_counts {file} {
  set units {}
  set flavours {RVT 0 LVT 0 SLVT 0}
  set total 0
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $master]} continue
    set name [string map {\\ ""} [$inst getName]]
    dict incr units [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr flavours ${flavour}VT }
    incr total
  }
  file mkdir [file dirname $file]
  set report [open $file w]
  puts $report [format "%-20s %7d" cells $total]
  foreach unit [lsort [dict keys $units]] { puts $report [format "%-20s %7d" $unit [dict get $units $unit]] }
  dict for {flavour count} $flavours { puts $report [format "%-20s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]] }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  puts $report [format "%-20s %7.1f%%" utilization $utilization]
  close $report
  puts [format "%s: %d cells, SLVT %.1f%%, utilization %.1f%%" [file tail $file] $total [expr {100.0 * [dict get $flavours SLVT] / $total}] $utilization]
}

# The worst path for each named start and end, where a pattern may name ports, pins or instances.
proc report_key_paths {file paths} {
  set report [open $file w]
  foreach {name from to} $paths {
    set starts [concat [get_ports -quiet $from] [get_pins -quiet $from] [get_cells -quiet $from]]
    set ends [concat [get_ports -quiet $to] [get_pins -quiet $to] [get_cells -quiet $to]]
    if {![llength $starts] || ![llength $ends]} { error "key path '$name' finds no start or no end" }
    set slack none
    with_output_to_variable text { report_checks -from $starts -to $ends -path_delay max -format full -digits 1 }
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts $report "== $name: slack $slack ps\n$text"
    puts [format "%-34s %8s ps" $name $slack]
  }
  close $report
}
