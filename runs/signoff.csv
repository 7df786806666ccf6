name,figure,value
lkc,bench_bin_latency_cycles,7
lkc,bench_period_cycles,256
lkc,cell_area_um2,678341
lkc,core_area_um2,2.0156e+06
lkc,die_area_um2,2.0303e+06
lkc,excepted_endpoints,2004
lkc,exceptions,12
lkc,hold_slack_ns,0.060377
lkc,max_delays_ns,7.299
lkc,period_ns,7.299
lkc,power_mw,35.9769
lkc,setup_slack_ns,0.268559
lkc,synth_cells,44405
lkc,timed_endpoints,19312
lkc,wire_length_um,1.78193e+06
