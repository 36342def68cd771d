# Detailed routing

set input_db $env(BUILD)/global_route/$env(DESIGN).odb
set corners [list $env(CORNER) $env(HOLD_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
set out_dir $env(BUILD)/detailed_route
file mkdir $out_dir

# Route along the global guides
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
read_guides $env(BUILD)/global_route/$env(DESIGN).guide
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer [lindex [split $env(ROUTE_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $env(ROUTE_SIGNAL_LAYERS) -] 1] -verbose 1

# Count what the router left
source scripts/route_violations.tcl

# Report timing on the extracted wires, which the ECO stage repairs
source scripts/extract_timing.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 -corner $env(CORNER) > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner $env(HOLD_CORNER) > $out_dir/hold_paths_$env(HOLD_CORNER).rpt
source scripts/stage_summary.tcl

# Save the results
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
puts "detailed_route: wrote $out_dir/$env(DESIGN).odb"
