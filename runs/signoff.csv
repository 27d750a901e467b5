name,figure,value
tbs,bench_latency_max_cycles,24
tbs,bench_latency_min_cycles,24
tbs,bench_samples_per_cycle,4
tbs,cell_area_um2,1.65903e+06
tbs,core_area_um2,5.15741e+06
tbs,die_area_um2,5.2282e+06
tbs,excepted_endpoints,516
tbs,exceptions,10
tbs,hold_slack_ns,-0.933366
tbs,latency_spread_cycles,0
tbs,max_delays_ns,7
tbs,period_ns,7.14
tbs,power_mw,173.595
tbs,setup_slack_ns,-0.761378
tbs,synth_cells,136300
tbs,timed_endpoints,75796
tbs,wire_length_um,5.13943e+06
