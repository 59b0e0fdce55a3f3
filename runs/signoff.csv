name,figure,value
are_lane,bench_cut_through_cycles,4
are_lane,bench_rescale_elements_per_cycle,4
are_lane,bench_rescale_muls,1
are_lane,bench_rs_elements_per_cycle,16
are_lane,cell_area_um2,3727.57
are_lane,core_area_um2,17475.8
are_lane,die_area_um2,18061.3
are_lane,excepted_endpoints,0
are_lane,exceptions,1
are_lane,hold_slack_ns,0.006856
are_lane,period_ns,1.25
are_lane,power_mw,20.7469
are_lane,setup_slack_ns,0.035351
are_lane,synth_cells,26279
are_lane,timed_endpoints,16970
are_lane,wire_length_um,131381
