name,figure,value
efec,bench_words_per_cycle,1
efec,cell_area_um2,4.54075e+06
efec,core_area_um2,9.11028e+06
efec,die_area_um2,9.49377e+06
efec,excepted_endpoints,580
efec,exceptions,18
efec,hold_slack_ns,0.064267
efec,max_delays_ns,47
efec,period_ns,7.4388
efec,power_mw,453.374
efec,setup_slack_ns,0.139758
efec,synth_cells,244661
efec,timed_endpoints,193595
efec,wire_length_um,1.82846e+07
