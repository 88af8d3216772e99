name,figure,value
ojai_vmw,bench_cycles,48002
ojai_vmw,bench_hit_latency_cycles,5
ojai_vmw,bench_hit_per_kcycle,1000
ojai_vmw,bench_miss_rate_pct,86
ojai_vmw,cell_area_um2,17102.6
ojai_vmw,core_area_um2,60152.1
ojai_vmw,die_area_um2,61338.9
ojai_vmw,excepted_endpoints,3440
ojai_vmw,exceptions,13
ojai_vmw,hold_slack_ns,0.003364
ojai_vmw,max_delays_ns,0.8
ojai_vmw,period_ns,0.9259
ojai_vmw,power_mw,164.752
ojai_vmw,setup_slack_ns,0.008595
ojai_vmw,synth_cells,81167
ojai_vmw,timed_endpoints,90142
ojai_vmw,wire_length_um,1.68701e+06
ojai_vmw_b0,bench_cycles,48249
ojai_vmw_b0,bench_hit_latency_cycles,5
ojai_vmw_b0,bench_hit_per_kcycle,1000
ojai_vmw_b0,bench_miss_rate_pct,87
ojai_vmw_b0,cell_area_um2,17104.9
ojai_vmw_b0,core_area_um2,60152.1
ojai_vmw_b0,die_area_um2,61338.9
ojai_vmw_b0,excepted_endpoints,3440
ojai_vmw_b0,exceptions,13
ojai_vmw_b0,hold_slack_ns,0.003361
ojai_vmw_b0,max_delays_ns,0.8
ojai_vmw_b0,period_ns,0.8929
ojai_vmw_b0,power_mw,167.881
ojai_vmw_b0,setup_slack_ns,0.00858
ojai_vmw_b0,synth_cells,81167
ojai_vmw_b0,timed_endpoints,90142
ojai_vmw_b0,wire_length_um,1.68708e+06
