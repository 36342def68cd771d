#!/usr/bin/env tclsh
# Cut IR output, a case for the IR maps

lassign $argv signoff_out case_out
file mkdir $case_out/ir

# Copy both rails and their logs, cutting one VSS line after its first field
foreach rail {VDD VSS} {
    set source $signoff_out/ir/$rail.voltage.csv
    if {![file readable $source]} {
        puts stderr "truncated_ir: missing $source"
        exit 1
    }
    set channel [open $source]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {$rail eq "VSS"} {
        set middle [expr {[llength $lines] / 2}]
        set lines [lreplace $lines $middle $middle [lindex [split [lindex $lines $middle] ,] 0]]
    }
    set channel [open $case_out/ir/$rail.voltage.csv w]
    puts $channel [join $lines "\n"]
    close $channel
    file copy -force $signoff_out/ir/$rail.log $case_out/ir/$rail.log
}
puts "truncated_ir: wrote $case_out/ir with one VSS line cut"
