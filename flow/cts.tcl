# Clock tree and timing repair

set input_db $env(BUILD)/place/$env(DESIGN).odb
set corners [list $env(CORNER) $env(HOLD_CORNER)]
source flow/load.tcl
set out_dir $env(BUILD)/cts
file mkdir $out_dir
set db [ord::get_db]
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# Put each clock gate whose registers all lie in one placement region into
# that region before the tree is built. The tree builder then balances the
# gate where it will stand, and no buffer level has to be added after it.
set grouped 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set groups {}
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        lassign [$sink getLocation] x y
        lappend groups [$sink getGroup]
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    set groups [lsort -unique $groups]
    if {$sinks == 0 || [llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
        continue
    }
    [lindex $groups 0] addInst $inst
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr grouped
}
puts "cts: $grouped clock gates put into the regions of their registers"
detailed_placement

# Build the trees with bounded skew. The tree builder gives each macro a
# leaf buffer of its own on the register tree, so the macros are clocked
# with the registers and need no separate tree.
source $env(CTS_HOOK)

# Pull each clock buffer and gate into the placement region of its sinks,
# from the leaves up. The legalizer keeps other cells out of the capture
# register regions, so a leaf buffer would otherwise stand beyond the macro
# channel, and its long wire would slow the clock edge at the registers and
# macros. A macro's own leaf goes into the channel in front of its pins.
proc region_at {x y} {
    global block
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}
set pulled 0
set moved 1
while {$moved} {
    set moved 0
    foreach net [$block getNets] {
        if {![string match clknet* [$net getName]] && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        if {![regexp {^(BUF|ICG)} [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} {
            continue
        }
        set groups {}
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[[$sink getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found x y
                set box [$sink getBBox]
                set x [expr {[$sink getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 2 * $dbu}]
                lappend groups [region_at $x $y]
            } else {
                lassign [$sink getLocation] x y
                lappend groups [$sink getGroup]
            }
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        set groups [lsort -unique $groups]
        if {$sinks == 0 || [llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
            continue
        }
        [lindex $groups 0] addInst $buffer
        $buffer setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        incr pulled
        set moved 1
    }
}
puts "cts: $pulled clock buffers pulled into the regions of their sinks"
detailed_placement

# Time with the tree. Port budgets count from the mean arrival at the
# registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $out_dir/skew_before_repair.rpt

# Order the scan chains by clock arrival
source flow/scan_order.tcl

# Repair setup at the slow corner and hold at both. The layout constraints
# time the macro inputs from both the tables' logic and the BIST engine, and
# leave the scan enable free, so these repairs cover every mode.
estimate_parasitics -placement
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
source $env(HOLD_HOOK)

# Legalize
detailed_placement
check_placement -verbose

# Report timing, skew and latency
estimate_parasitics -placement
report_clock_skew > $out_dir/skew.rpt
report_clock_latency > $out_dir/latency.rpt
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
puts "cts: wrote $out_dir/$env(DESIGN).odb"
