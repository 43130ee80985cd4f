name,figure,value
precoder,bench_subcarriers_per_us,106.325
precoder,bench_virus_end_ns,34578.5
precoder,bench_virus_start_ns,2864.1
precoder,cell_area_um2,13404.8
precoder,core_area_um2,42987
precoder,die_area_um2,44113.9
precoder,excepted_endpoints,112
precoder,exceptions,16
precoder,hold_slack_ns,0.001801
precoder,max_delays_ns,11.1765
precoder,period_ns,1.17647
precoder,power_mw,84.1647
precoder,setup_slack_ns,0.022508
precoder,synth_cells,99014
precoder,timed_endpoints,41342
precoder,wire_length_um,530975
