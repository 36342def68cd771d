# Worst paths from one start point

# Usage: SDC_FILE=mode constraints, PATHS_DB=odb, PATHS_SPEF=parasitics,
# PATHS_CORNER=SS, PATHS_FROM=register instance pattern or port name
set input_db $env(PATHS_DB)
set corners [list $env(PATHS_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
read_spef $env(PATHS_SPEF)
set mode [file rootname [file tail $env(SDC_FILE)]]

# Start at the port, or at the clock pins of the named registers
set ports [get_ports -quiet $env(PATHS_FROM)]
if {[llength $ports]} {
    set from $ports
} else {
    set from [get_pins -quiet -of_objects [get_cells $env(PATHS_FROM)] -filter "name == CLK"]
}
if {![llength $from]} {
    error "paths_from: nothing matches $env(PATHS_FROM)"
}

# Report the worst setup and hold path and count the ends
foreach side {max min} {
    set paths [find_timing_paths -from $from -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "paths_from: $mode $env(PATHS_CORNER) no [expr {$side eq "max" ? "setup" : "hold"}] path from $env(PATHS_FROM)"
        continue
    }
    set worst [lindex $paths 0]
    puts [format "paths_from: %s %s %s %d ends, worst slack %.1f ps at %s" $mode $env(PATHS_CORNER) \
        [expr {$side eq "max" ? "setup" : "hold"}] [llength $paths] [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
    report_checks -from $from -path_delay $side -digits 1 -fields {fanout cap slew}
}
