name,figure,value
ojai_vmw,bench_cycles,48934
ojai_vmw,bench_hit_latency_cycles,5
ojai_vmw,bench_hit_per_kcycle,1000
ojai_vmw,bench_miss_rate_pct,88
ojai_vmw,cell_area_um2,16422.7
ojai_vmw,core_area_um2,60152.1
ojai_vmw,die_area_um2,61338.9
ojai_vmw,excepted_endpoints,3424
ojai_vmw,exceptions,13
ojai_vmw,hold_slack_ns,0.00311
ojai_vmw,max_delays_ns,0.8
ojai_vmw,period_ns,0.9259
ojai_vmw,power_mw,161.834
ojai_vmw,setup_slack_ns,0.003503
ojai_vmw,synth_cells,79280
ojai_vmw,timed_endpoints,83830
ojai_vmw,wire_length_um,1.61237e+06
ojai_vmw_b0,bench_cycles,50080
ojai_vmw_b0,bench_hit_latency_cycles,5
ojai_vmw_b0,bench_hit_per_kcycle,1000
ojai_vmw_b0,bench_miss_rate_pct,88
ojai_vmw_b0,cell_area_um2,16427.4
ojai_vmw_b0,core_area_um2,60152.1
ojai_vmw_b0,die_area_um2,61338.9
ojai_vmw_b0,excepted_endpoints,3424
ojai_vmw_b0,exceptions,13
ojai_vmw_b0,hold_slack_ns,0.002895
ojai_vmw_b0,max_delays_ns,0.8
ojai_vmw_b0,period_ns,0.8929
ojai_vmw_b0,power_mw,165.2
ojai_vmw_b0,setup_slack_ns,0.003513
ojai_vmw_b0,synth_cells,79280
ojai_vmw_b0,timed_endpoints,83830
ojai_vmw_b0,wire_length_um,1.61246e+06
