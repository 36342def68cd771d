# Metal-only ECO on the final database

set input_db $env(ECO_START)
set corners [list $env(CORNER) $env(HOLD_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
set out_dir $env(ECO_OUT)
file mkdir $out_dir

# Count the cells of the start, so that the end can be compared with it
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in $input_db"

# Read the change list
set table [open $env(ECO_TABLE)]
set rows {}
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match kind* $line] || $line eq ""} {
        continue
    }
    lappend rows [split $line \t]
}
close $table
puts "eco: [llength $rows] rows in $env(ECO_TABLE)"

# Start an incremental route before the nets change
global_route -start_incremental

# Connect the pins as the table gives them, and note every net that changes
set touched [dict create]
set spare_count 0
foreach row $rows {
    lassign $row what unit gate name cell group x y function signal pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "eco: $name is [[$inst getMaster] getName], the table says $cell"
    }
    if {$what eq "spare"} {
        incr spare_count
        $inst setDoNotTouch 0
    }
    foreach pair $pins {
        lassign [split $pair =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq $net_name} {
            continue
        }
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $net setDoNotTouch 0
        $iterm connect $net
        dict set touched $net_name 1
    }
}
puts "eco: $spare_count spares connected, [dict size $touched] nets changed"

# Take the wires off every changed net, so that it is routed again
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the changed nets
global_route -end_incremental
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer [lindex [split $env(ROUTE_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $env(ROUTE_SIGNAL_LAYERS) -] 1] -verbose 1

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

# Compare the cells with the start: none added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "eco: added $name"
        incr changed
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: changed $name"
        incr changed
    }
}
set cell_count [llength [$block getInsts]]
if {$cell_count != [dict size $start_cells]} {
    incr changed
}
set extra_lines [list "routing violations $violations" "eco: $spare_count spares used, [dict size $touched] nets rerouted, $changed cells added, removed or moved"]
if {$changed} {
    error "eco: $changed cells differ from the start"
}

# Report timing on the extracted wires
source scripts/extract_timing.tcl
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 -corner $env(CORNER) > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner $env(CORNER) > $out_dir/hold_paths_$env(CORNER).rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner $env(HOLD_CORNER) > $out_dir/hold_paths_$env(HOLD_CORNER).rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.rpt

# Time the patch gates' paths apart, since they are the only new paths
set patch_pins {}
foreach row $rows {
    lassign $row what unit gate name
    if {$what eq "rewire" && [string match *D=* [lindex $row end]]} {
        lappend patch_pins [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
    }
}
report_checks -to $patch_pins -path_delay max -group_path_count 50 -digits 1 -corner $env(CORNER) > $out_dir/patch_setup.rpt
report_checks -to $patch_pins -path_delay min -group_path_count 50 -digits 1 -corner $env(HOLD_CORNER) > $out_dir/patch_hold.rpt
source scripts/clock_slew.tcl
source scripts/scan_chains.tcl
source scripts/stage_summary.tcl

# Save the final database, DEF and netlists
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
write_verilog -remove_cells [concat $env(FILL_CELLS) $env(TAP_CELL)] $out_dir/$env(DESIGN)_logic.v
puts "eco: wrote $out_dir/$env(DESIGN).odb"
