name,figure,value
jsi,bench_accept_rate_pct,100
jsi,bench_latency_cycles,18
jsi,cell_area_um2,9951.07
jsi,core_area_um2,32223.1
jsi,die_area_um2,33799.1
jsi,excepted_endpoints,732
jsi,exceptions,20
jsi,hold_slack_ns,0.000323
jsi,max_delays_ns,10.909
jsi,period_ns,0.909
jsi,power_mw,147.497
jsi,setup_slack_ns,0.003621
jsi,synth_cells,61875
jsi,timed_endpoints,51588
jsi,wire_length_um,557750
