name,figure,value
lane_group,bench_out_bytes_per_cycle,12.44
lane_group,cell_area_um2,15418.4
lane_group,core_area_um2,29262.6
lane_group,die_area_um2,30051.1
lane_group,excepted_endpoints,0
lane_group,exceptions,2
lane_group,hold_slack_ns,0.011054
lane_group,period_ns,1.111
lane_group,power_mw,48.2448
lane_group,setup_slack_ns,0.02613
lane_group,synth_cells,87859
lane_group,timed_endpoints,71902
lane_group,wire_length_um,841566
