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

# Repair slew and hold once more on the extracted wires, since the
# global-route estimate that the last repair used differs from them by a few
# ps, and route the changed nets again
source scripts/extract_timing.tcl
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
source $env(HOLD_HOOK)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

# Count what the router left
set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set report [open $out_dir/drc.rpt r]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
set extra_lines [list "routing violations $violations"]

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
puts "detailed_route: wrote $out_dir/$env(DESIGN).odb"
