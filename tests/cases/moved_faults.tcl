#!/usr/bin/env tclsh
# Transition fault list with each detected fault moved to another pattern

lassign $argv fault_list vectors moved_list
if {$fault_list eq "" || $vectors eq "" || $moved_list eq ""} {
    puts stderr "usage: moved_faults.tcl FAULTS_TSV VECTOR_FOLDER MOVED_TSV"
    exit 2
}

proc fail_now {message} {
    puts stderr "moved_faults: $message"
    exit 1
}

# Read the capture patterns in STIL order
set channel [open [file join $vectors direct_info.hex]]
set numbers {}
foreach word [split [string trim [read $channel]] "\n"] {
    scan [string range $word 0 3] %x number
    lappend numbers $number
}
close $channel
if {[llength $numbers] < 2} {
    fail_now "the STIL holds [llength $numbers] capture patterns, two are needed to move a fault"
}
set next [dict create]
foreach number $numbers following [concat [lrange $numbers 1 end] [lindex $numbers 0]] {
    dict set next $number $following
}

# Give every DT row the pattern after its own
set channel [open $fault_list]
set header [gets $channel]
set class_column [lsearch -exact [split $header "\t"] class]
set pattern_column [lsearch -exact [split $header "\t"] pattern]
if {$class_column < 0 || $pattern_column < 0 || [lsearch -exact [split $header "\t"] transition] < 0} {
    close $channel
    fail_now "$fault_list is no transition fault list"
}
set lines [list $header]
set moved 0
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields $class_column] eq "DT"} {
        set pattern [lindex $fields $pattern_column]
        if {![dict exists $next $pattern]} {
            close $channel
            fail_now "pattern $pattern of a DT row is not in the STIL"
        }
        lset fields $pattern_column [dict get $next $pattern]
        incr moved
    }
    lappend lines [join $fields "\t"]
}
close $channel
if {!$moved} {
    fail_now "$fault_list has no DT row"
}

# Write the copy
file mkdir [file dirname $moved_list]
set channel [open $moved_list w]
puts $channel [join $lines "\n"]
close $channel
puts "moved_faults: wrote $moved_list, $moved DT faults each moved to the pattern after its own"
