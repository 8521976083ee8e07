name,figure,value
lane_group,bench_out_bytes_per_cycle,12.29
lane_group,cell_area_um2,14943.3
lane_group,core_area_um2,28613.1
lane_group,die_area_um2,29392.8
lane_group,excepted_endpoints,0
lane_group,exceptions,2
lane_group,hold_slack_ns,0.01171
lane_group,period_ns,1.111
lane_group,power_mw,48.2448
lane_group,setup_slack_ns,0.036471
lane_group,synth_cells,85861
lane_group,timed_endpoints,69226
lane_group,wire_length_um,754305
