#!/usr/bin/env tclsh
# Constraint copies without input drivers

if {[llength $argv] < 2} {
    puts stderr "usage: view_constraints.tcl OUT_DIR FILE..."
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

# Drop every set_driving_cell line. A timing model would count the driver
# into each of its arcs, and the top level brings its own drivers.
set dropped 0
foreach source [lrange $argv 1 end] {
    set in [open $source r]
    set kept {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    close $in
    set out [open [file join $out_dir [file tail $source]] w]
    puts -nonewline $out [join $kept \n]
    close $out
}
if {$dropped == 0} {
    puts stderr "view_constraints: no set_driving_cell line found"
    exit 1
}
puts "view_constraints: [llength [lrange $argv 1 end]] files copied to $out_dir, $dropped driver lines dropped"
