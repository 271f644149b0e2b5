name,figure,value
fp_tile,bench_clipped_updates_per_cycle,20.41
fp_tile,bench_cycles,22882
fp_tile,bench_updates_per_cycle,29.56
fp_tile,cell_area_um2,4850.9
fp_tile,core_area_um2,8564.47
fp_tile,die_area_um2,8981.69
fp_tile,excepted_endpoints,0
fp_tile,exceptions,2
fp_tile,hold_slack_ns,0.009412
fp_tile,period_ns,0.888
fp_tile,power_mw,10.5181
fp_tile,setup_slack_ns,0.071049
fp_tile,synth_cells,30719
fp_tile,timed_endpoints,18208
fp_tile,wire_length_um,171728
fp_tile_g1250,bench_clipped_updates_per_cycle,20.41
fp_tile_g1250,bench_cycles,22882
fp_tile_g1250,bench_updates_per_cycle,29.56
fp_tile_g1250,cell_area_um2,4850.9
fp_tile_g1250,core_area_um2,8564.47
fp_tile_g1250,die_area_um2,8981.69
fp_tile_g1250,excepted_endpoints,0
fp_tile_g1250,exceptions,2
fp_tile_g1250,hold_slack_ns,0.009412
fp_tile_g1250,period_ns,0.8
fp_tile_g1250,power_mw,11.6629
fp_tile_g1250,setup_slack_ns,0.034509
fp_tile_g1250,synth_cells,30719
fp_tile_g1250,timed_endpoints,18208
fp_tile_g1250,wire_length_um,171728
fp_top,bench_clipped_updates_per_cycle,20.41
fp_top,bench_cycles,22882
fp_top,bench_updates_per_cycle,29.56
fp_top,cell_area_um2,3435.03
fp_top,core_area_um2,18467.5
fp_top,die_area_um2,99296.3
fp_top,excepted_endpoints,734
fp_top,exceptions,7
fp_top,hold_slack_ns,0.009229
fp_top,max_delays_ns,10.888
fp_top,period_ns,0.888
fp_top,power_mw,152.81
fp_top,setup_slack_ns,0.097078
fp_top,synth_cells,16556
fp_top,timed_endpoints,21842
fp_top,wire_length_um,335420
fp_top_g1250,bench_clipped_updates_per_cycle,20.41
fp_top_g1250,bench_cycles,22882
fp_top_g1250,bench_updates_per_cycle,29.56
fp_top_g1250,cell_area_um2,3435.03
fp_top_g1250,core_area_um2,18467.5
fp_top_g1250,die_area_um2,99296.3
fp_top_g1250,excepted_endpoints,734
fp_top_g1250,exceptions,7
fp_top_g1250,hold_slack_ns,0.009229
fp_top_g1250,max_delays_ns,10.8
fp_top_g1250,period_ns,0.8
fp_top_g1250,power_mw,169.448
fp_top_g1250,setup_slack_ns,0.009078
fp_top_g1250,synth_cells,16556
fp_top_g1250,timed_endpoints,21842
fp_top_g1250,wire_length_um,335420
