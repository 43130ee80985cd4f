name,figure,value
precoder,bench_subcarriers_per_us,106.282
precoder,bench_virus_end_ns,34586.5
precoder,bench_virus_start_ns,2865.3
precoder,cell_area_um2,13455.1
precoder,core_area_um2,42987
precoder,die_area_um2,44113.9
precoder,excepted_endpoints,120
precoder,exceptions,17
precoder,hold_slack_ns,0.007531
precoder,max_delays_ns,11.7647
precoder,period_ns,1.17647
precoder,power_mw,84.0927
precoder,setup_slack_ns,0.020972
precoder,synth_cells,99868
precoder,timed_endpoints,41358
precoder,wire_length_um,527924
