name,figure,value
efec,bench_words_per_cycle,1
efec,cell_area_um2,4.79901e+06
efec,core_area_um2,9.4988e+06
efec,die_area_um2,9.89028e+06
efec,excepted_endpoints,586
efec,exceptions,19
efec,hold_slack_ns,0.045865
efec,max_delays_ns,73
efec,period_ns,7.4388
efec,power_mw,472.848
efec,setup_slack_ns,0.07129
efec,synth_cells,258870
efec,timed_endpoints,235437
efec,wire_length_um,1.93256e+07
