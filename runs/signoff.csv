name,figure,value
lane_group,bench_out_bytes_per_cycle,12.43
lane_group,cell_area_um2,15437.8
lane_group,core_area_um2,29262.6
lane_group,die_area_um2,30051.1
lane_group,excepted_endpoints,0
lane_group,exceptions,2
lane_group,hold_slack_ns,0.009645
lane_group,period_ns,1.111
lane_group,power_mw,48.2448
lane_group,setup_slack_ns,0.052906
lane_group,synth_cells,88993
lane_group,timed_endpoints,71172
lane_group,wire_length_um,870389
