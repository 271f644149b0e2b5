name,figure,value
fp_tile,bench_clipped_updates_per_cycle,20.41
fp_tile,bench_cycles,22882
fp_tile,bench_updates_per_cycle,29.56
fp_tile,cell_area_um2,4891.39
fp_tile,core_area_um2,8564.47
fp_tile,die_area_um2,8981.69
fp_tile,excepted_endpoints,0
fp_tile,exceptions,1
fp_tile,hold_slack_ns,0.010847
fp_tile,period_ns,0.888
fp_tile,power_mw,10.1888
fp_tile,setup_slack_ns,0.105207
fp_tile,synth_cells,31453
fp_tile,timed_endpoints,22794
fp_tile,wire_length_um,178087
fp_tile_g1250,bench_clipped_updates_per_cycle,20.41
fp_tile_g1250,bench_cycles,22882
fp_tile_g1250,bench_updates_per_cycle,29.56
fp_tile_g1250,cell_area_um2,4891.39
fp_tile_g1250,core_area_um2,8564.47
fp_tile_g1250,die_area_um2,8981.69
fp_tile_g1250,excepted_endpoints,0
fp_tile_g1250,exceptions,1
fp_tile_g1250,hold_slack_ns,0.010847
fp_tile_g1250,period_ns,0.8
fp_tile_g1250,power_mw,11.3035
fp_tile_g1250,setup_slack_ns,0.017848
fp_tile_g1250,synth_cells,31453
fp_tile_g1250,timed_endpoints,22794
fp_tile_g1250,wire_length_um,178087
fp_top,bench_clipped_updates_per_cycle,20.41
fp_top,bench_cycles,22882
fp_top,bench_updates_per_cycle,29.56
fp_top,cell_area_um2,3389.88
fp_top,core_area_um2,18467.5
fp_top,die_area_um2,99296.3
fp_top,excepted_endpoints,10456
fp_top,exceptions,7
fp_top,hold_slack_ns,0.000568
fp_top,max_delays_ns,10.888
fp_top,period_ns,0.888
fp_top,power_mw,149.056
fp_top,setup_slack_ns,0.094515
fp_top,synth_cells,16589
fp_top,timed_endpoints,26441
fp_top,wire_length_um,329947
fp_top_g1250,bench_clipped_updates_per_cycle,20.41
fp_top_g1250,bench_cycles,22882
fp_top_g1250,bench_updates_per_cycle,29.56
fp_top_g1250,cell_area_um2,3389.88
fp_top_g1250,core_area_um2,18467.5
fp_top_g1250,die_area_um2,99296.3
fp_top_g1250,excepted_endpoints,10456
fp_top_g1250,exceptions,7
fp_top_g1250,hold_slack_ns,0.000568
fp_top_g1250,max_delays_ns,10.8
fp_top_g1250,period_ns,0.8
fp_top_g1250,power_mw,165.33
fp_top_g1250,setup_slack_ns,0.006515
fp_top_g1250,synth_cells,16589
fp_top_g1250,timed_endpoints,26441
fp_top_g1250,wire_length_um,329947
