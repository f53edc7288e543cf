name,figure,value
adapt_lane,bench_sample_to_update_cycles,6
adapt_lane,bench_tap_updates_per_cycle,32
adapt_lane,bench_virus_end_ns,12288.5
adapt_lane,bench_virus_start_ns,10406.5
adapt_lane,cell_area_um2,3330.73
adapt_lane,core_area_um2,8845.98
adapt_lane,die_area_um2,8845.98
adapt_lane,excepted_endpoints,0
adapt_lane,exceptions,4
adapt_lane,hold_slack_ns,0.009867
adapt_lane,period_ns,0.941
adapt_lane,power_mw,32.7212
adapt_lane,setup_slack_ns,0.026123
adapt_lane,synth_cells,18122
adapt_lane,timed_endpoints,29053
adapt_lane,wire_length_um,214323
adapt_top,bench_sample_to_update_cycles,6
adapt_top,bench_tap_updates_per_cycle,32
adapt_top,bench_virus_end_ns,12288.5
adapt_top,bench_virus_start_ns,10406.5
adapt_top,cell_area_um2,6793.42
adapt_top,core_area_um2,89066.3
adapt_top,die_area_um2,89066.3
adapt_top,excepted_endpoints,432
adapt_top,exceptions,10
adapt_top,hold_slack_ns,0.005091
adapt_top,max_delays_ns,0.941
adapt_top,period_ns,0.941
adapt_top,power_mw,278.842
adapt_top,setup_slack_ns,0.053736
adapt_top,synth_cells,22457
adapt_top,timed_endpoints,71297
adapt_top,wire_length_um,581338
