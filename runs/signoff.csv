name,figure,value
efec,bench_words_per_cycle,1
efec,cell_area_um2,4.53449e+06
efec,core_area_um2,9.13729e+06
efec,die_area_um2,9.52134e+06
efec,excepted_endpoints,596
efec,exceptions,18
efec,hold_slack_ns,0.045054
efec,max_delays_ns,47
efec,period_ns,7.4388
efec,power_mw,451.836
efec,setup_slack_ns,0.018199
efec,synth_cells,245751
efec,timed_endpoints,193603
efec,wire_length_um,1.84538e+07
