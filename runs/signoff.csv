name,figure,value
sncp,bench_fab_latency_cycles,2
sncp,bench_pass_cycles,1032
sncp,bench_power_from_ns,25297.5
sncp,bench_power_to_ns,26237.8
sncp,bench_update_latency_cycles,7
sncp,cell_area_um2,7315.14
sncp,core_area_um2,60746.1
sncp,die_area_um2,61837.9
sncp,excepted_endpoints,4
sncp,exceptions,8
sncp,hold_slack_ns,0.005632
sncp,max_delays_ns,0.912
sncp,period_ns,0.912
sncp,power_mw,53.8085
sncp,setup_slack_ns,0.052501
sncp,synth_cells,36078
sncp,timed_endpoints,84810
sncp,wire_length_um,1.19155e+06
sncp_eco,bench_fab_latency_cycles,2
sncp_eco,bench_pass_cycles,1032
sncp_eco,bench_power_from_ns,25297.5
sncp_eco,bench_power_to_ns,26237.8
sncp_eco,bench_update_latency_cycles,7
sncp_eco,cell_area_um2,7315.14
sncp_eco,core_area_um2,60746.1
sncp_eco,die_area_um2,61837.9
sncp_eco,excepted_endpoints,4
sncp_eco,exceptions,8
sncp_eco,hold_slack_ns,0.005916
sncp_eco,max_delays_ns,0.912
sncp_eco,period_ns,0.912
sncp_eco,power_mw,53.828
sncp_eco,setup_slack_ns,0.047948
sncp_eco,synth_cells,36361
sncp_eco,timed_endpoints,84810
sncp_eco,wire_length_um,1.19752e+06
