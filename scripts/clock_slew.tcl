# Clock pin slews

# List the slowest edges at the clock pins of registers, gates and macros,
# the worst of the loaded corners
set clock_slews {}
foreach net [get_nets clknet*] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set slew_report [open $out_dir/clock_slew.rpt w]
puts $slew_report "slew_ps\tpin"
foreach entry [lrange $clock_slews 0 49] {
    puts $slew_report [format "%.1f\t%s" {*}$entry]
}
close $slew_report
lappend extra_lines [format "clock pin slew worst %.1f ps over %d pins" [lindex $clock_slews 0 0] [llength $clock_slews]]
