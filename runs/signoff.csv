name,figure,value
jsi,bench_accept_rate_pct,100
jsi,bench_latency_cycles,18
jsi,cell_area_um2,9841.3
jsi,core_area_um2,32223.1
jsi,die_area_um2,33799.1
jsi,excepted_endpoints,660
jsi,exceptions,20
jsi,hold_slack_ns,0.006358
jsi,max_delays_ns,10.909
jsi,period_ns,0.909
jsi,power_mw,147.847
jsi,setup_slack_ns,0.011718
jsi,synth_cells,61820
jsi,timed_endpoints,51654
jsi,wire_length_um,557580
