name,figure,value
adapt_lane,bench_sample_to_update_cycles,6
adapt_lane,bench_tap_updates_per_cycle,32
adapt_lane,bench_virus_end_ns,12288.5
adapt_lane,bench_virus_start_ns,10406.5
adapt_lane,cell_area_um2,3374.02
adapt_lane,core_area_um2,8845.98
adapt_lane,die_area_um2,8845.98
adapt_lane,excepted_endpoints,0
adapt_lane,exceptions,4
adapt_lane,hold_slack_ns,0.008822
adapt_lane,period_ns,0.941
adapt_lane,power_mw,33.1154
adapt_lane,setup_slack_ns,0.020289
adapt_lane,synth_cells,18052
adapt_lane,timed_endpoints,29053
adapt_lane,wire_length_um,224983
adapt_top,bench_sample_to_update_cycles,6
adapt_top,bench_tap_updates_per_cycle,32
adapt_top,bench_virus_end_ns,12288.5
adapt_top,bench_virus_start_ns,10406.5
adapt_top,cell_area_um2,6818.92
adapt_top,core_area_um2,89066.3
adapt_top,die_area_um2,89066.3
adapt_top,excepted_endpoints,432
adapt_top,exceptions,10
adapt_top,hold_slack_ns,0.013155
adapt_top,max_delays_ns,0.941
adapt_top,period_ns,0.941
adapt_top,power_mw,280.58
adapt_top,setup_slack_ns,0.027554
adapt_top,synth_cells,22396
adapt_top,timed_endpoints,71306
adapt_top,wire_length_um,568027
