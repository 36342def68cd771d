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

# Split each net that repair leaves over the slew limit by the placement
# regions of its loads, with a buffer inside each region. The legalizer keeps
# repair buffers out of the regions, so where regions fill every row beside
# the loads, as in the compact derivative's gap and channels, a buffer can
# stand 70 um from its loads.
report_check_types -max_slew -violators > $out_dir/slew_before_split.rpt
set report [open $out_dir/slew_before_split.rpt]
set violating {}
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term_name]} {
        lappend violating $inst_name $term_name
    }
}
close $report
set split_nets {}
if {[llength $violating]} {
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [string map {\\ {}} [$inst getName]] $inst
    }
    foreach {inst_name term_name} $violating {
        if {![dict exists $insts $inst_name]} {
            error "route_eco: no instance $inst_name for a slew violation"
        }
        set net [[[dict get $insts $inst_name] findITerm $term_name] getNet]
        if {$net ne "NULL" && [lsearch -exact $split_nets $net] < 0} {
            lappend split_nets $net
        }
    }
}
set split_buffers 0
foreach net $split_nets {
    set by_group [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getGroup] eq "NULL"} {
            continue
        }
        dict lappend by_group [[[$iterm getInst] getGroup] getName] $iterm
    }
    dict for {group_name iterms} $by_group {
        if {[llength $iterms] < 2} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set location [list [expr {$sum_x / double([llength $iterms]) / $dbu}] [expr {$sum_y / double([llength $iterms]) / $dbu}]]
        set buffer [insert_buffer -buffer_cell $env(SLEW_SPLIT_BUFFER) -load_pins [get_pins $pins] -location $location \
            -buffer_name slew_split -net_name slew_split]
        [$block findGroup $group_name] addInst [$block findInst [get_full_name $buffer]]
        incr split_buffers
    }
}
puts "route_eco: [expr {[llength $violating] / 2}] pins over the slew limit after repair, [llength $split_nets] nets split with $split_buffers buffers in the regions of their loads"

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
