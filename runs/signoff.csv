name,figure,value
fp_tile,bench_clipped_updates_per_cycle,20.47
fp_tile,bench_cycles,22760
fp_tile,bench_updates_per_cycle,29.72
fp_tile,cell_area_um2,5431.95
fp_tile,core_area_um2,9613.18
fp_tile,die_area_um2,10061.9
fp_tile,excepted_endpoints,0
fp_tile,exceptions,2
fp_tile,hold_slack_ns,0.009805
fp_tile,period_ns,0.888
fp_tile,power_mw,11.5445
fp_tile,setup_slack_ns,0.037768
fp_tile,synth_cells,34849
fp_tile,timed_endpoints,19690
fp_tile,wire_length_um,192401
fp_top,bench_clipped_updates_per_cycle,20.47
fp_top,bench_cycles,22760
fp_top,bench_updates_per_cycle,29.72
fp_top,cell_area_um2,3214.22
fp_top,core_area_um2,24801.8
fp_top,die_area_um2,115266
fp_top,excepted_endpoints,734
fp_top,exceptions,7
fp_top,hold_slack_ns,0.010408
fp_top,max_delays_ns,10.888
fp_top,period_ns,0.888
fp_top,power_mw,160.985
fp_top,setup_slack_ns,0.064267
fp_top,synth_cells,15578
fp_top,timed_endpoints,21842
fp_top,wire_length_um,409378
