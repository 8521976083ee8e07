# Technology, cells and macros at the slow and fast corners, for the stages from the clock tree on

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }

define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set_dont_use $::env(DONT_USE_CELLS)

# Constraints and wire values once the clock tree stands. The port budgets count from the tree's mean arrival.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Setup and hold at both corners, with the worst paths written to the stage's reports
proc report_corners {stage} {
  set reports $::env(RESULTS_DIR)/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  foreach corner {slow fast} {
    puts "$stage, $corner corner, setup and hold:"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
  report_clock_skew -digits 1
  report_design_area
}
