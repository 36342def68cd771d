# Fill and final database

set input_db $env(BUILD)/route_eco/$env(DESIGN).odb
set corners [list $env(CORNER) $env(HOLD_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
set out_dir $env(BUILD)/final
file mkdir $out_dir

# Fill every gap in the rows, and tie the fill to the supplies
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# Check that no row keeps a gap
set spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
set empty 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set covered 0
    if {[dict exists $spans [$row_box yMin]]} {
        foreach span [dict get $spans [$row_box yMin]] {
            lassign $span x0 x1
            set x0 [expr {max($x0, [$row_box xMin])}]
            set x1 [expr {min($x1, [$row_box xMax])}]
            if {$x1 > $x0} {
                incr covered [expr {$x1 - $x0}]
            }
        }
    }
    set missing [expr {[$row_box dx] - $covered}]
    if {$missing != 0} {
        incr gaps
        incr empty $missing
    }
}
set extra_lines [list [format "rows %d, rows with gaps %d, %.3f um unfilled" [llength [$block getRows]] $gaps [expr {$empty / double($dbu)}]]]
if {$gaps > 0} {
    error "final: $gaps rows keep gaps"
}

# Trace the scan chains in the final netlist
source scripts/scan_chains.tcl

# Report timing on the extracted wires
source scripts/extract_timing.tcl
source scripts/clock_slew.tcl
source scripts/stage_summary.tcl

# Save the final database, DEF and netlist
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
write_verilog -remove_cells [concat $env(FILL_CELLS) $env(TAP_CELL)] $out_dir/$env(DESIGN)_logic.v
puts "final: wrote $out_dir/$env(DESIGN).odb"
