name,figure,value
lane,bench_pair_cycles,198
lane,bench_trigger_cycles,6
lane,cell_area_um2,3872.83
lane,core_area_um2,7249.9
lane,die_area_um2,7645.9
lane,excepted_endpoints,840
lane,exceptions,14
lane,hold_slack_ns,0.012397
lane,max_delays_ns,1.7
lane,period_ns,1
lane,power_mw,9.82909
lane,setup_slack_ns,0.070657
lane,synth_cells,25501
lane,timed_endpoints,17580
lane,wire_length_um,107034
top,bench_pair_cycles,198
top,bench_trigger_cycles,6
top,cell_area_um2,4145.85
top,core_area_um2,74753.7
top,die_area_um2,76183.7
top,excepted_endpoints,3516
top,exceptions,10
top,hold_slack_ns,0.003836
top,max_delays_ns,1
top,period_ns,1
top,power_mw,88.1894
top,setup_slack_ns,0.042964
top,synth_cells,21977
top,timed_endpoints,28352
top,wire_length_um,306368
