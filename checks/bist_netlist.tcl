#!/usr/bin/env tclsh
# Memory BIST runs of the bench on a netlist

package require json
lassign $argv netlist folder
if {$netlist eq "" || $folder eq ""} {
    puts stderr "usage: bist_netlist.tcl NETLIST FOLDER"
    exit 2
}
source [file join [file dirname [info script]] netlist_sim.tcl]
set core_period_ns 0.912

# Take the bench and its BIST runs from the design description: DESIGN_FILE,
# or design.json
set design_file [expr {[info exists env(DESIGN_FILE)] ? $env(DESIGN_FILE) : "design.json"}]
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set runs [lsearch -all -inline [dict get $bench plusargs] {+test=bist*}]
if {[llength $runs] != 3} {
    puts "bist netlist: expected three BIST runs in $design_file, found [llength $runs]"
    puts "bist netlist: FAIL"
    exit 1
}

# Write the file list with the bench's model ahead of the bench
file mkdir $folder
set bench_files [dict get $bench files]
if {[catch {write_file_list $folder $netlist [lindex $bench_files end]} list]} {
    puts "bist netlist: $list"
    puts "bist netlist: FAIL"
    exit 1
}
set channel [open $list]
set files [split [string trim [read $channel]] "\n"]
close $channel
set files [linsert $files end-1 {*}[lrange $bench_files 0 end-1]]
set channel [open $list w]
puts $channel [join $files "\n"]
close $channel

# Run each BIST entry and judge its last bench line
set failed 0
set number 0
foreach run $runs {
    incr number
    set log [file join $folder bist_$number.log]
    puts "bist netlist: run $number, $run"
    set status [simulate $list [dict get $bench top] $log {*}$run +period_ns=$core_period_ns]
    set lines [log_lines $log]
    set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)}]
    set flags [lsearch -all -inline $lines {*BIST done*}]
    if {$status == 0 && $verdicts eq {{BENCH PASS}}} {
        puts "bist netlist: run $number passes ([string trim [lindex $flags end]])"
    } else {
        puts "bist netlist: run $number fails (simulator exit $status, [llength $verdicts] verdict lines, log $log)"
        incr failed
    }
}

if {$failed == 0} {
    puts "bist netlist: PASS ([llength $runs] runs on $netlist)"
    exit 0
}
puts "bist netlist: FAIL ($failed of [llength $runs] runs)"
exit 1
