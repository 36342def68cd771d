# Timing ECO on the routed layout

set input_db $env(BUILD)/detailed_route/$env(DESIGN).odb
set corners [list $env(CORNER) $env(HOLD_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
set out_dir $env(BUILD)/route_eco
file mkdir $out_dir

# Time the extracted wires. The global-route estimate that the last repair
# used can miss a long net by 30 ps, and hold buffers put in then can leave
# such a path short of setup.
source scripts/extract_timing.tcl
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 -corner $env(CORNER) > $out_dir/worst_paths_before.rpt

# Repair setup, slew and hold on the extracted wires, and route the changed
# nets again
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
source $env(HOLD_HOOK)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer [lindex [split $env(ROUTE_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $env(ROUTE_SIGNAL_LAYERS) -] 1] -verbose 1

# Count what the router left
source scripts/route_violations.tcl

# Report timing on the extracted wires
source scripts/extract_timing.tcl
report_clock_skew > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 -corner $env(CORNER) > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner $env(CORNER) > $out_dir/hold_paths_$env(CORNER).rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner $env(HOLD_CORNER) > $out_dir/hold_paths_$env(HOLD_CORNER).rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.rpt
source scripts/clock_slew.tcl
source scripts/stage_summary.tcl

# Save the results
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
puts "route_eco: wrote $out_dir/$env(DESIGN).odb"
