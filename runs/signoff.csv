name,figure,value
fp_tile,bench_clipped_updates_per_cycle,20.41
fp_tile,bench_cycles,22882
fp_tile,bench_updates_per_cycle,29.56
fp_tile,cell_area_um2,4754.03
fp_tile,core_area_um2,8564.47
fp_tile,die_area_um2,8981.69
fp_tile,excepted_endpoints,0
fp_tile,exceptions,2
fp_tile,hold_slack_ns,0.010769
fp_tile,period_ns,0.888
fp_tile,power_mw,9.89103
fp_tile,setup_slack_ns,0.035366
fp_tile,synth_cells,30003
fp_tile,timed_endpoints,18208
fp_tile,wire_length_um,171572
fp_top,bench_clipped_updates_per_cycle,20.41
fp_top,bench_cycles,22882
fp_top,bench_updates_per_cycle,29.56
fp_top,cell_area_um2,3390.42
fp_top,core_area_um2,24801.8
fp_top,die_area_um2,105631
fp_top,excepted_endpoints,734
fp_top,exceptions,7
fp_top,hold_slack_ns,0.013203
fp_top,max_delays_ns,10.888
fp_top,period_ns,0.888
fp_top,power_mw,147.836
fp_top,setup_slack_ns,0.029559
fp_top,synth_cells,16568
fp_top,timed_endpoints,21842
fp_top,wire_length_um,429725
