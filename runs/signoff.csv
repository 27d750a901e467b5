name,figure,value
tbs,bench_latency_max_cycles,19
tbs,bench_latency_min_cycles,19
tbs,bench_samples_per_cycle,4
tbs,cell_area_um2,1.60105e+06
tbs,core_area_um2,5.011e+06
tbs,die_area_um2,5.08077e+06
tbs,excepted_endpoints,524
tbs,exceptions,10
tbs,hold_slack_ns,0.058903
tbs,latency_spread_cycles,0
tbs,max_delays_ns,7
tbs,period_ns,7.14
tbs,power_mw,162.138
tbs,setup_slack_ns,0.388245
tbs,synth_cells,136547
tbs,timed_endpoints,69812
tbs,wire_length_um,4.4794e+06
tbs-1.1,bench_latency_max_cycles,18
tbs-1.1,bench_latency_min_cycles,18
tbs-1.1,bench_samples_per_cycle,4
tbs-1.1,cell_area_um2,1.59212e+06
tbs-1.1,core_area_um2,5.011e+06
tbs-1.1,die_area_um2,5.08077e+06
tbs-1.1,excepted_endpoints,522
tbs-1.1,exceptions,10
tbs-1.1,hold_slack_ns,0.07395
tbs-1.1,latency_spread_cycles,0
tbs-1.1,max_delays_ns,7
tbs-1.1,period_ns,7.14
tbs-1.1,power_mw,159.07
tbs-1.1,setup_slack_ns,0.415478
tbs-1.1,synth_cells,136093
tbs-1.1,timed_endpoints,68954
tbs-1.1,wire_length_um,4.46502e+06
