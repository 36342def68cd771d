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
