name,figure,value
lane,bench_pair_cycles,198
lane,bench_trigger_cycles,6
lane,cell_area_um2,4191.14
lane,core_area_um2,7249.9
lane,die_area_um2,7645.9
lane,excepted_endpoints,840
lane,exceptions,14
lane,hold_slack_ns,0.011309
lane,max_delays_ns,1.7
lane,period_ns,1
lane,power_mw,18.2056
lane,setup_slack_ns,0.2331
lane,synth_cells,29429
lane,timed_endpoints,17420
lane,wire_length_um,112638
