name,figure,value
lkc,bench_bin_latency_cycles,7
lkc,bench_period_cycles,256
lkc,cell_area_um2,641726
lkc,core_area_um2,2.0156e+06
lkc,die_area_um2,2.0303e+06
lkc,excepted_endpoints,2002
lkc,exceptions,12
lkc,hold_slack_ns,0.092137
lkc,max_delays_ns,7.299
lkc,period_ns,7.299
lkc,power_mw,24.3164
lkc,setup_slack_ns,0.486527
lkc,synth_cells,44405
lkc,timed_endpoints,19311
lkc,wire_length_um,1.75429e+06
