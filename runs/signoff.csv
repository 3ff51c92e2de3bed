name,figure,value
lane,bench_pair_cycles,198
lane,bench_trigger_cycles,6
lane,cell_area_um2,3857.45
lane,core_area_um2,7249.9
lane,die_area_um2,7645.9
lane,excepted_endpoints,840
lane,exceptions,14
lane,hold_slack_ns,0.01084
lane,max_delays_ns,1.7
lane,period_ns,1
lane,power_mw,9.81244
lane,setup_slack_ns,0.220312
lane,synth_cells,25432
lane,timed_endpoints,17568
lane,wire_length_um,104016
top,bench_pair_cycles,198
top,bench_trigger_cycles,6
top,cell_area_um2,4125.75
top,core_area_um2,74753.7
top,die_area_um2,76183.7
top,excepted_endpoints,3508
top,exceptions,10
top,hold_slack_ns,0.00131
top,max_delays_ns,1
top,period_ns,1
top,power_mw,87.9677
top,setup_slack_ns,0.034498
top,synth_cells,21738
top,timed_endpoints,28232
top,wire_length_um,307286
