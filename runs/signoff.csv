name,figure,value
sncp,bench_fab_latency_cycles,2
sncp,bench_pass_cycles,1032
sncp,bench_power_from_ns,25297.5
sncp,bench_power_to_ns,26237.8
sncp,bench_update_latency_cycles,7
sncp,cell_area_um2,7405.5
sncp,core_area_um2,60746.1
sncp,die_area_um2,61837.9
sncp,excepted_endpoints,4
sncp,exceptions,11
sncp,hold_slack_ns,0.005381
sncp,max_delays_ns,0.912
sncp,period_ns,0.912
sncp,power_mw,53.7648
sncp,setup_slack_ns,0.048794
sncp,synth_cells,37963
sncp,timed_endpoints,110040
sncp,wire_length_um,1.14218e+06
sncp_1250,bench_fab_latency_cycles,2
sncp_1250,bench_pass_cycles,1032
sncp_1250,bench_power_from_ns,25297.5
sncp_1250,bench_power_to_ns,26237.8
sncp_1250,bench_update_latency_cycles,7
sncp_1250,cell_area_um2,7405.5
sncp_1250,core_area_um2,60746.1
sncp_1250,die_area_um2,61837.9
sncp_1250,excepted_endpoints,4
sncp_1250,exceptions,11
sncp_1250,hold_slack_ns,0.005381
sncp_1250,max_delays_ns,0.8
sncp_1250,period_ns,0.8
sncp_1250,power_mw,56.3598
sncp_1250,setup_slack_ns,0.046939
sncp_1250,synth_cells,37963
sncp_1250,timed_endpoints,110040
sncp_1250,wire_length_um,1.14218e+06
sncp_compact,bench_fab_latency_cycles,2
sncp_compact,bench_pass_cycles,1032
sncp_compact,bench_power_from_ns,25297.5
sncp_compact,bench_power_to_ns,26237.8
sncp_compact,bench_update_latency_cycles,7
sncp_compact,cell_area_um2,7398.21
sncp_compact,core_area_um2,48405.6
sncp_compact,die_area_um2,49380.7
sncp_compact,excepted_endpoints,4
sncp_compact,exceptions,11
sncp_compact,hold_slack_ns,0.006875
sncp_compact,max_delays_ns,0.912
sncp_compact,period_ns,0.912
sncp_compact,power_mw,54.0964
sncp_compact,setup_slack_ns,0.084789
sncp_compact,synth_cells,37963
sncp_compact,timed_endpoints,110040
sncp_compact,wire_length_um,1.07244e+06
