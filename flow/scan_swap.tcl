# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt

source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# An odb edit, because the swap adds the SE and SI pins that a master swap can't take. A flop keeps its placement group.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan swap: $master has no scan twin" }

  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

set left [llength [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$left} { error "scan swap: $left flops have no scan twin" }

write_db $::env(RESULTS_DIR)/4_scan.odb
write_def $::env(RESULTS_DIR)/4_scan.def
