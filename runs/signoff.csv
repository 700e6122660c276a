name,figure,value
dfea_part,bench_lost_uis,0
dfea_part,cell_area_um2,4172.18
dfea_part,core_area_um2,14248
dfea_part,die_area_um2,14248
dfea_part,excepted_endpoints,0
dfea_part,exceptions,5
dfea_part,hold_slack_ns,0.008739
dfea_part,period_ns,0.952
dfea_part,power_mw,29.8147
dfea_part,setup_slack_ns,0.096164
dfea_part,synth_cells,24998
dfea_part,timed_endpoints,36437
dfea_part,wire_length_um,185856
