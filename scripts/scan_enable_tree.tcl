# Scan enable tree in shift mode

# Usage: SDC_FILE=constraints/shift.sdc TREE_DB=final odb, TREE_SPEF=its parasitics, TREE_CORNER=SS
set input_db $env(TREE_DB)
set corners [list $env(TREE_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
if {[file tail $env(SDC_FILE)] ne "shift.sdc"} {
    error "scan_enable_tree: load the shift constraints alone (SDC_FILE=constraints/shift.sdc)"
}
read_spef $env(TREE_SPEF)

# Insertion delay: from the port to each end pin, on each end's latest path,
# by the kind of pin
set spans [dict create]
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set end [get_property $path endpoint]
    set kind [get_property $end lib_pin_name]
    if {[string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
        set kind "clock gate $kind"
    }
    if {[dict exists $spans $kind]} {
        lassign [dict get $spans $kind] count low high
        dict set spans $kind [list [incr count] [expr {min($low, $delay)}] [expr {max($high, $delay)}]]
    } else {
        dict set spans $kind [list 1 $delay $delay]
    }
}
dict for {kind span} $spans {
    lassign $span count low high
    puts [format "scan_enable_tree: %-14s %6d ends, insertion delay %.1f to %.1f ps at %s" $kind $count $low $high $env(TREE_CORNER)]
}

# Worst slack from the scan enable in shift mode
foreach side {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "scan_enable_tree: no $side path from scan_en"
    }
    set path [lindex $paths 0]
    puts [format "scan_enable_tree: worst %s slack %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
