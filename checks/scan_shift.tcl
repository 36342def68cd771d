#!/usr/bin/env tclsh
# Scan shift check of a netlist

lassign $argv netlist chain_list folder
if {$netlist eq "" || $chain_list eq "" || $folder eq ""} {
    puts stderr "usage: scan_shift.tcl NETLIST CHAINS_TSV FOLDER"
    exit 2
}
source [file join [file dirname [info script]] netlist_sim.tcl]
set chain_count 16
set fab_chains 2
set problems {}

proc fail_now {message} {
    puts "scan shift: $message"
    puts "scan shift: FAIL"
    exit 1
}

# Read the scan flops of the netlist
if {![file readable $netlist]} {
    fail_now "missing netlist $netlist"
}
set channel [open $netlist]
set flops [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(SDFH\S*)\s+\\?(\S+)\s*\(} $line -> master name]} {
        dict set flops $name $master
    }
}
close $channel
puts "scan shift: [dict size $flops] scan flops in $netlist"

# Read the chain list: every line must parse, and positions count up from 0 in each chain
if {![file readable $chain_list]} {
    fail_now "missing chain list $chain_list"
}
set channel [open $chain_list]
set header [split [gets $channel] "\t"]
set columns [dict create]
foreach name {chain position instance clock polarity} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
        close $channel
        fail_now "$chain_list has no column '$name'"
    }
    dict set columns $name $index
}
set line_number 1
set chained [dict create]
set lengths [dict create]
set last_polarity [dict create]
while {[gets $channel line] >= 0} {
    incr line_number
    if {$line eq ""} continue
    set fields [split $line "\t"]
    foreach name {chain position instance clock polarity} {
        set $name [lindex $fields [dict get $columns $name]]
    }
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count
        || ![string is integer -strict $position] || $polarity ni {true inverted}} {
        lappend problems "line $line_number of $chain_list does not parse: $line"
        continue
    }
    set expected_position [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    if {$position != $expected_position} {
        lappend problems "chain $chain: position $position where $expected_position was due"
    }
    set expected_clock [expr {$chain < $fab_chains ? "fab_clk" : "core_clk"}]
    if {$clock ne $expected_clock} {
        lappend problems "chain $chain: $instance on $clock, the chain shifts on $expected_clock"
    }
    set expected_polarity [expr {$position % 2 ? "inverted" : "true"}]
    if {$polarity ne $expected_polarity} {
        lappend problems "chain $chain: position $position is listed $polarity, its place gives $expected_polarity"
    }
    if {![dict exists $flops $instance]} {
        lappend problems "chain $chain: $instance is no scan flop of the netlist"
    }
    if {[dict exists $chained $instance]} {
        lappend problems "chain $chain: $instance is listed twice"
    }
    dict set chained $instance $chain
    dict set lengths $chain [expr {$position + 1}]
    dict set last_polarity $chain $polarity
}
close $channel

# Every scan flop but the reset synchronizer's and the spares belongs to a
# chain, and no spare does
set off_chain {}
foreach name [dict keys $flops] {
    if {![dict exists $chained $name]} {
        lappend off_chain $name
    }
}
set synchronizer [lsearch -all -inline -regexp $off_chain {\.u_sync\.stage[0-9]}]
set spares [lsearch -all -inline -glob $off_chain spare_*]
set unchained [lsearch -all -inline -not -regexp $off_chain {\.u_sync\.stage[0-9]|^spare_}]
puts "scan shift: [dict size $chained] flops on the chains, [llength $synchronizer] synchronizer flops left out ([join $synchronizer {, }]),\
 [llength $spares] spare flops left out"
if {[llength $unchained]} {
    lappend problems "[llength $unchained] scan flops on no chain, such as [lrange $unchained 0 2]"
}
set chained_spares [lsearch -all -inline -glob [dict keys $chained] spare_*]
if {[llength $chained_spares]} {
    lappend problems "[llength $chained_spares] spare flops on a chain, such as [lrange $chained_spares 0 2]"
}

# Write the length and output polarity of each chain. The last flop passes
# its state on inverted, so scan_out is inverted where the last flop holds
# the bit as it came in.
set chain_file [file join $folder chains.txt]
file mkdir $folder
set channel [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain]} {
        lappend problems "chain $chain is missing from $chain_list"
        puts $channel "0 0"
        continue
    }
    set inverted [expr {[dict get $last_polarity $chain] eq "true"}]
    puts $channel "[dict get $lengths $chain] $inverted"
    puts "scan shift: chain $chain listed with [dict get $lengths $chain] flops, scan_out [expr {$inverted ? "inverted" : "true"}]"
}
close $channel
foreach problem $problems {
    puts "scan shift: $problem"
}

# Shift a pattern through every chain
if {[catch {write_file_list $folder $netlist checks/scan_shift_tb.v} list]} {
    fail_now $list
}
set log [file join $folder scan_shift.log]
set status [simulate $list scan_shift_tb $log +chains=$chain_file]

# Judge the list, the bench's verdict and the simulator's exit
set lines [log_lines $log]
set passed [llength [lsearch -all $lines "scan_shift: PASS*"]]
set failed [llength [lsearch -all $lines "scan_shift: FAIL*"]]
if {$status == 0 && $passed == 1 && $failed == 0 && ![llength $problems]} {
    puts "scan shift: PASS ($chain_count chains, [dict size $chained] flops, $netlist)"
    exit 0
}
puts "scan shift: FAIL ([llength $problems] problems in the chain list, simulator exit $status, log $log)"
exit 1
