#!/usr/bin/env tclsh
# Zero-power SRAM Liberty copies

if {[llength $argv] < 2} {
    puts stderr "usage: macro_libs.tcl OUT_DIR LIB..."
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

foreach source [lrange $argv 1 end] {
    set in [open $source r]
    set lines [split [read $in] "\n"]
    close $in

    # Zero internal and leakage power, keep timing. Sign-off adds a fixed
    # power for each macro, and the kit's placeholder figures would count twice.
    set result {}
    set depth 0
    set power_depth -1
    set zeroed 0
    foreach line $lines {
        if {$power_depth < 0 && [regexp {^\s*internal_power\s*\(} $line]} {
            set power_depth $depth
        }
        if {$power_depth >= 0 && [regexp {^\s*"?[-0-9., ]+"?,?\s*\\?\s*$|values\s*\(} $line]} {
            set changed [regsub -all {[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?} $line 0.0 line]
            if {$changed > 0 && ![regexp {index_} $line]} {
                incr zeroed
            }
        }
        if {[regsub {^(\s*cell_leakage_power\s*:\s*)[-+0-9.eE]+} $line {\10.0} line]} {
            incr zeroed
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$power_depth >= 0 && $depth <= $power_depth} {
            set power_depth -1
        }
        lappend result $line
    }

    # Refuse a copy in which nothing was changed
    if {$zeroed == 0} {
        puts stderr "macro_libs: no power values found in $source"
        exit 1
    }
    set target [file join $out_dir [file tail $source]]
    set out [open $target w]
    puts -nonewline $out [join $result "\n"]
    close $out
    puts "macro_libs: $target ($zeroed power values set to zero)"
}
