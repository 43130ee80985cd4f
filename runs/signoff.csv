name,figure,value
precoder,bench_subcarriers_per_us,106.282
precoder,bench_virus_end_ns,34586.5
precoder,bench_virus_start_ns,2865.3
precoder,cell_area_um2,13618.9
precoder,core_area_um2,42987
precoder,die_area_um2,44113.9
precoder,excepted_endpoints,120
precoder,exceptions,17
precoder,hold_slack_ns,0.00979
precoder,max_delays_ns,11.7647
precoder,period_ns,1.17647
precoder,power_mw,84.4815
precoder,setup_slack_ns,0.039778
precoder,synth_cells,99868
precoder,timed_endpoints,41358
precoder,wire_length_um,531699
