# Synthesis of one level at the slow corner

set top $::env(TOP)
set out $::env(OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# RVT comes first and sets the units; macro views come last
read_liberty {*}$::env(LIBS)

# The scan flops go in after the floorplan.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]

set blackboxes {}
foreach module $::env(BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$::env(RTL)

# registers as the RTL names and stores them, for sign-off's register checks and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells carry their unit's path
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC)
synthesize -stages $out/synth_stages
report_results
report_results > $out/reports/synth_results.rpt
report_estimate > $out/reports/synth_estimate.rpt
write_netlist -flat -paths $out/1_synth.v

