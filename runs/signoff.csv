name,figure,value
adapt_lane,bench_sample_to_update_cycles,6
adapt_lane,bench_tap_updates_per_cycle,32
adapt_lane,bench_virus_end_ns,12288.5
adapt_lane,bench_virus_start_ns,10406.5
adapt_lane,cell_area_um2,3238.38
adapt_lane,core_area_um2,8845.98
adapt_lane,die_area_um2,8845.98
adapt_lane,excepted_endpoints,0
adapt_lane,exceptions,4
adapt_lane,hold_slack_ns,0.009404
adapt_lane,period_ns,0.941
adapt_lane,power_mw,32.2901
adapt_lane,setup_slack_ns,0.034744
adapt_lane,synth_cells,17846
adapt_lane,timed_endpoints,29053
adapt_lane,wire_length_um,220841
