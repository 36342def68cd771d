# Worst setup paths with their parts

# Usage: SDC_FILE=mode constraints, COMPARE_DB=odb, COMPARE_SPEF=parasitics,
# COMPARE_OUT=table; COMPARE_ENDS=a table of an earlier run, to report the
# paths to its endpoints instead of this layout's worst
set input_db $env(COMPARE_DB)
set corners SS
set ::clock_tree_built 1
source flow/load.tcl
read_spef $env(COMPARE_SPEF)
set count [expr {[info exists env(COMPARE_COUNT)] ? $env(COMPARE_COUNT) : 20}]

# Pick the endpoints
if {[info exists env(COMPARE_ENDS)]} {
    set ends {}
    set in [open $env(COMPARE_ENDS) r]
    gets $in
    while {[gets $in line] >= 0} {
        lappend ends [lindex [split $line \t] 1]
    }
    close $in
    set path_ends {}
    foreach end $ends {
        lappend path_ends [lindex [find_timing_paths -to [get_pins $end] -path_delay max -group_path_count 1] 0]
    }
} else {
    set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

# Split each path: where its data starts, where it ends, the capture clock
# and the repair cells that it passes
set out [open $env(COMPARE_OUT) w]
puts $out "start\tend\tslack_ps\tstart_ps\tarrival_ps\tcapture_clock_ps\tcells\thold_cells\trepair_cells"
foreach path_end $path_ends {
    if {$path_end eq ""} {
        continue
    }
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set end_pin [get_property $path_end endpoint]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "name == CLK"]
    set capture ""
    if {[llength $clock_pin]} {
        with_output_to_variable text {report_arrival $clock_pin}
        regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> capture
    }
    set cells 0
    set hold 0
    set repair 0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $name]} {
            incr hold
        } elseif {[regexp {^(rebuffer|split|load_slew|input_buffer)} $name]} {
            incr repair
        }
    }
    puts $out [join [list [get_full_name [get_property $path_end startpoint]] [get_full_name $end_pin] \
        [format %.1f [get_property $path_end slack]] [format %.1f $start] [format %.1f $arrival] $capture \
        $cells $hold $repair] \t]
}
close $out
puts "path_compare: [llength $path_ends] paths in $env(COMPARE_OUT)"
