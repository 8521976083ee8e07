# Static drop of one supply net of a routed level

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# The technology LEF gives no resistance, so each layer takes ohms a square, and each cut layer ohms a cut.
foreach {layer ohms} $::env(OHMS) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# instance powers
# Every instance takes the power that the level's sign-off power check found on the workload, and each hardened
# block the power of its own sign-off run, so no activity is read here.
set count 0
set powers [open $::env(POWERS)]
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name watts
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
}
close $powers
puts "ir: $count instance powers"

# supply and feed
set net $::env(NET)
if {[[[ord::get_db_block] findNet $net] getSigType] eq "POWER"} {
  set_pdnsim_net_voltage -net $net -voltage $::env(VOLTS)
} else {
  set_pdnsim_net_voltage -net $net -voltage 0
}
if {$::env(SOURCES) eq "full"} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(VOLTAGES)
} else {
  analyze_power_grid -net $net -vsrc $::env(SOURCES) -voltage_file $::env(VOLTAGES)
}
puts "ir: done"
