name,figure,value
efec,bench_words_per_cycle,1
efec,cell_area_um2,4.77338e+06
efec,core_area_um2,9.42665e+06
efec,die_area_um2,9.81667e+06
efec,excepted_endpoints,570
efec,exceptions,19
efec,hold_slack_ns,0.042775
efec,max_delays_ns,73
efec,period_ns,7.4388
efec,power_mw,466.918
efec,setup_slack_ns,0.112781
efec,synth_cells,255590
efec,timed_endpoints,234290
efec,wire_length_um,1.92181e+07
