name,figure,value
lkc,bench_bin_latency_cycles,7
lkc,bench_period_cycles,256
lkc,cell_area_um2,767992
lkc,core_area_um2,2.13997e+06
lkc,die_area_um2,2.15511e+06
lkc,excepted_endpoints,2014
lkc,exceptions,12
lkc,hold_slack_ns,0.054881
lkc,max_delays_ns,7.299
lkc,period_ns,7.299
lkc,power_mw,38.5941
lkc,setup_slack_ns,0.094557
lkc,synth_cells,87452
lkc,timed_endpoints,19293
lkc,wire_length_um,2.06424e+06
