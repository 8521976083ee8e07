# Scan chains stitched by location

source flow/load.tcl
source flow/$::env(DESIGN_NAME)/settings.tcl
source flow/checks.tcl
read_db $::env(RESULTS_DIR)/5_global.odb

set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
puts "scan stitch: [llength $flops] flops in $scan_chains chains of up to $length"

proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }

# Each chain takes a band of flops across the edge that holds the scan pins, runs away from that edge through one half
# of its band and back through the other, so that it starts and ends near its pins.
if {$scan_pin_edge eq "north"} {
  set across by_x
  set along by_y
} else {
  set across by_y
  set along by_x
}
set flops [lsort -command $across $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  set out [lsort -command $along [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -command $along [lrange $band $half end]]
  if {$scan_pin_edge eq "north"} { set out [lreverse $out] } else { set back [lreverse $back] }
  lappend chains [concat $out $back]
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_chain + $chain}]

  set scan_in [$block findBTerm scan_in\[$port\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$port\]]
    $scan_in connect $net
  }
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
    puts $record "$port [$flop getName]"
  }

  # The RTL ties the scan output low; its tie and port buffer go once the port takes the chain's last flop.
  set scan_out [$block findBTerm scan_out\[$port\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }] 0]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {$input eq "" ? "NULL" : $input}]
  }
}
close $record

read_sdc $::env(SDC_FILE)
check_constrained

write_db $::env(RESULTS_DIR)/6_stitch.odb
write_def $::env(RESULTS_DIR)/6_stitch.def
write_verilog $::env(RESULTS_DIR)/6_stitch.v
