# Stage summary

# Count cells, area and the threshold mix
set stage_name [file tail $out_dir]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set lines [list \
    [format "utilization %.2f%% (cells, taps and macros over the core, fill left out)" [expr {100 * $used / $core_area}]] \
    [format "cells %d without taps, fill and macros, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]]

# Report slack at each loaded corner, and setup TNS over all of them
proc corner_slack {corner delay} {
    set path_ends [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {![llength $path_ends]} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $path_ends 0] slack]]
}
foreach corner [sta::corners] {
    set name [$corner name]
    lappend lines "$name setup WNS [corner_slack $name max] ps, hold worst slack [corner_slack $name min] ps"
}
lappend lines [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
if {[info exists extra_lines]} {
    set lines [concat $lines $extra_lines]
}

set summary [open $out_dir/summary.rpt w]
puts $summary [join $lines \n]
close $summary
foreach line $lines {
    puts "$stage_name: $line"
}
