name,figure,value
dfea_part,bench_lost_uis,0
dfea_part,cell_area_um2,4187.49
dfea_part,core_area_um2,14248
dfea_part,die_area_um2,14248
dfea_part,excepted_endpoints,0
dfea_part,exceptions,5
dfea_part,hold_slack_ns,0.007736
dfea_part,period_ns,0.909
dfea_part,power_mw,28.6415
dfea_part,setup_slack_ns,0.03332
dfea_part,synth_cells,24936
dfea_part,timed_endpoints,36194
dfea_part,wire_length_um,185470
dfea_top,bench_code_latency_cycles,10
dfea_top,bench_lost_uis,0
dfea_top,bench_update_pass_cycles,172
dfea_top,cell_area_um2,3681.28
dfea_top,core_area_um2,185765
dfea_top,die_area_um2,188907
dfea_top,excepted_endpoints,4355
dfea_top,exceptions,49
dfea_top,hold_slack_ns,0.014943
dfea_top,max_delays_ns,17.727
dfea_top,period_ns,0.909
dfea_top,power_mw,233.336
dfea_top,setup_slack_ns,0.017272
dfea_top,synth_cells,8747
dfea_top,timed_endpoints,54128
dfea_top,wire_length_um,656496
