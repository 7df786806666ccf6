name,figure,value
lkc,bench_bin_latency_cycles,7
lkc,bench_period_cycles,256
lkc,cell_area_um2,660979
lkc,core_area_um2,2.0156e+06
lkc,die_area_um2,2.0303e+06
lkc,excepted_endpoints,1430
lkc,exceptions,12
lkc,hold_slack_ns,0.073523
lkc,max_delays_ns,7.299
lkc,period_ns,7.299
lkc,power_mw,25.3005
lkc,setup_slack_ns,0.319794
lkc,synth_cells,44442
lkc,timed_endpoints,19190
lkc,wire_length_um,1.792e+06
lkc_eco_reset,bench_bin_latency_cycles,7
lkc_eco_reset,bench_period_cycles,256
lkc_eco_reset,cell_area_um2,659768
lkc_eco_reset,core_area_um2,2.0156e+06
lkc_eco_reset,die_area_um2,2.0303e+06
lkc_eco_reset,excepted_endpoints,2000
lkc_eco_reset,exceptions,12
lkc_eco_reset,hold_slack_ns,0.075835
lkc_eco_reset,max_delays_ns,7.299
lkc_eco_reset,period_ns,7.299
lkc_eco_reset,power_mw,25.3106
lkc_eco_reset,setup_slack_ns,0.52381
lkc_eco_reset,synth_cells,44363
lkc_eco_reset,timed_endpoints,19313
lkc_eco_reset,wire_length_um,1.78657e+06
lkc_eco_trial,bench_bin_latency_cycles,7
lkc_eco_trial,bench_period_cycles,256
lkc_eco_trial,cell_area_um2,659768
lkc_eco_trial,core_area_um2,2.0156e+06
lkc_eco_trial,die_area_um2,2.0303e+06
lkc_eco_trial,excepted_endpoints,1998
lkc_eco_trial,exceptions,12
lkc_eco_trial,hold_slack_ns,0.075835
lkc_eco_trial,max_delays_ns,7.299
lkc_eco_trial,period_ns,7.299
lkc_eco_trial,power_mw,25.3118
lkc_eco_trial,setup_slack_ns,0.523815
lkc_eco_trial,synth_cells,44405
lkc_eco_trial,timed_endpoints,19309
lkc_eco_trial,wire_length_um,1.78578e+06
