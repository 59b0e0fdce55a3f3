name,figure,value
are_lane,bench_cut_through_cycles,4
are_lane,bench_rescale_elements_per_cycle,4
are_lane,bench_rescale_muls,1
are_lane,bench_rs_elements_per_cycle,16
are_lane,cell_area_um2,3737.15
are_lane,core_area_um2,12912
are_lane,die_area_um2,13413.6
are_lane,excepted_endpoints,0
are_lane,exceptions,2
are_lane,hold_slack_ns,0.00461
are_lane,period_ns,1.25
are_lane,power_mw,20.8426
are_lane,setup_slack_ns,0.098089
are_lane,synth_cells,26279
are_lane,timed_endpoints,13766
are_lane,wire_length_um,129940
are_lane_900mhz,bench_cut_through_cycles,4
are_lane_900mhz,bench_rescale_elements_per_cycle,4
are_lane_900mhz,bench_rescale_muls,1
are_lane_900mhz,bench_rs_elements_per_cycle,16
are_lane_900mhz,cell_area_um2,3761.89
are_lane_900mhz,core_area_um2,12912
are_lane_900mhz,die_area_um2,13413.6
are_lane_900mhz,excepted_endpoints,0
are_lane_900mhz,exceptions,2
are_lane_900mhz,hold_slack_ns,0.007183
are_lane_900mhz,period_ns,1.111
are_lane_900mhz,power_mw,21.9457
are_lane_900mhz,setup_slack_ns,0.042635
are_lane_900mhz,synth_cells,26279
are_lane_900mhz,timed_endpoints,13766
are_lane_900mhz,wire_length_um,130962
are_top,bench_cut_through_cycles,4
are_top,bench_rescale_elements_per_cycle,4
are_top,bench_rescale_muls,1
are_top,bench_rs_elements_per_cycle,16
are_top,cell_area_um2,5143.74
are_top,core_area_um2,84657.3
are_top,die_area_um2,85996.3
are_top,excepted_endpoints,470
are_top,exceptions,11
are_top,hold_slack_ns,0.005491
are_top,max_delays_ns,1.25
are_top,period_ns,1.25
are_top,power_mw,133.036
are_top,rescale_elements_per_multiplier,4
are_top,setup_slack_ns,0.032703
are_top,synth_cells,21835
are_top,timed_endpoints,32777
are_top,wire_length_um,529120
are_top_900mhz,bench_cut_through_cycles,4
are_top_900mhz,bench_rescale_elements_per_cycle,4
are_top_900mhz,bench_rescale_muls,1
are_top_900mhz,bench_rs_elements_per_cycle,16
are_top_900mhz,cell_area_um2,5169.97
are_top_900mhz,core_area_um2,84657.3
are_top_900mhz,die_area_um2,85996.3
are_top_900mhz,excepted_endpoints,470
are_top_900mhz,exceptions,11
are_top_900mhz,hold_slack_ns,0.004911
are_top_900mhz,max_delays_ns,1.111
are_top_900mhz,period_ns,1.111
are_top_900mhz,power_mw,140.457
are_top_900mhz,rescale_elements_per_multiplier,4
are_top_900mhz,setup_slack_ns,0.00476
are_top_900mhz,synth_cells,21876
are_top_900mhz,timed_endpoints,32777
are_top_900mhz,wire_length_um,533153
are_top_b0,bench_cut_through_cycles,4
are_top_b0,bench_rescale_elements_per_cycle,4
are_top_b0,bench_rescale_muls,1
are_top_b0,bench_rs_elements_per_cycle,16
are_top_b0,cell_area_um2,5144.25
are_top_b0,cells_changed,864
are_top_b0,core_area_um2,84657.3
are_top_b0,die_area_um2,85996.3
are_top_b0,excepted_endpoints,470
are_top_b0,exceptions,11
are_top_b0,hold_slack_ns,0.005932
are_top_b0,max_delays_ns,1.25
are_top_b0,period_ns,1.25
are_top_b0,power_mw,132.637
are_top_b0,rescale_elements_per_multiplier,4
are_top_b0,setup_slack_ns,0.034124
are_top_b0,synth_cells,21835
are_top_b0,timed_endpoints,32777
are_top_b0,wire_length_um,502454
