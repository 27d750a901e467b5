name,figure,value
tbs,bench_latency_max_cycles,19
tbs,bench_latency_min_cycles,19
tbs,bench_samples_per_cycle,4
tbs,cell_area_um2,1.58802e+06
tbs,core_area_um2,5.011e+06
tbs,die_area_um2,5.08077e+06
tbs,excepted_endpoints,522
tbs,exceptions,10
tbs,hold_slack_ns,0.030345
tbs,latency_spread_cycles,0
tbs,max_delays_ns,7
tbs,period_ns,7.14
tbs,power_mw,160.983
tbs,setup_slack_ns,0.222572
tbs,synth_cells,136547
tbs,timed_endpoints,69811
tbs,wire_length_um,4.46282e+06
