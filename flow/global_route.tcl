# Global routing

set input_db $env(BUILD)/cts/$env(DESIGN).odb
set corners [list $env(CORNER) $env(HOLD_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
set out_dir $env(BUILD)/global_route
file mkdir $out_dir

# Route signals on M2 to M7 and the clock trees from M4 up. M8 and M9 hold
# the power mesh only.
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Time with the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 -corner $env(CORNER) > $out_dir/worst_paths_before_repair.rpt

# Repair what the routes cost, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
source $env(HOLD_HOOK)
detailed_placement
global_route -end_incremental

# The kit's technology LEF has no antenna rules, so there is nothing to
# check or repair for antennas.

# Report timing, skew and congestion
estimate_parasitics -global_routing
report_clock_skew > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 -corner $env(CORNER) > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner $env(CORNER) > $out_dir/hold_paths_$env(CORNER).rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner $env(HOLD_CORNER) > $out_dir/hold_paths_$env(HOLD_CORNER).rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.rpt
source scripts/stage_summary.tcl

# Save the results with their guides
write_guides $out_dir/$env(DESIGN).guide
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
puts "global_route: wrote $out_dir/$env(DESIGN).odb"
