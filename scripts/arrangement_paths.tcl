# Worst paths of a floorplan arrangement at global route: the bus, the paths
# into and out of the bank macros, and the rest of the core clock

# Usage: ARRANGEMENT_DB=global-routed database, ARRANGEMENT_OUT=report
set input_db $env(ARRANGEMENT_DB)
set ::clock_tree_built 1
source flow/load.tcl
estimate_parasitics -global_routing

set out [open $env(ARRANGEMENT_OUT) w]
proc worst {label args} {
    global out
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "arrangement: no path for $label"
    }
    set path [lindex $paths 0]
    set line [format "arrangement: %-22s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
}
set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 12} {
    error "arrangement: [llength $macros] macros"
}
worst "bus, fab_clk" -to [concat [all_registers -clock fab_clk -data_pins] [get_ports fab_out_data*]]
foreach bank {0 1 2 3} {
    set bank_macros {}
    foreach macro $macros {
        if {[string match "*g_bank\\\[$bank\\\]*" [get_full_name $macro]]} {
            lappend bank_macros $macro
        }
    }
    worst "into bank $bank macros" -to [get_pins -of_objects $bank_macros -filter "direction == input"]
    worst "out of bank $bank macros" -from $bank_macros
}
worst "core_clk, all" -to [all_registers -clock core_clk -data_pins]
close $out
