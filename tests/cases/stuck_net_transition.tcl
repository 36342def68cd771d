#!/usr/bin/env tclsh
# Stuck net case for the serial run of the transition patterns

lassign $argv vectors netlist choice
if {$vectors eq "" || $netlist eq "" || $choice eq ""} {
    puts stderr "usage: stuck_net_transition.tcl VECTOR_FOLDER NETLIST CHOICE_FILE"
    exit 2
}

proc fail_now {message} {
    puts stderr "stuck_net_transition: $message"
    exit 1
}

proc read_lines {name} {
    set channel [open $name]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# Take the first serial pattern with the fewest pulses, the at-speed pair alone where there is one
set pattern {}
set fewest 0
foreach line [lrange [read_lines [file join $vectors serial_patterns.tsv]] 1 end] {
    lassign [split $line "\t"] number pulses
    if {$number > 0 && ($pattern eq "" || $pulses < $fewest)} {
        set pattern $number
        set fewest $pulses
    }
}
if {$pattern eq ""} {
    fail_now "the serial run has no capture pattern"
}
set index [lsearch -glob [read_lines [file join $vectors direct_info.hex]] [format %04x* $pattern]]
if {$index < 0} {
    fail_now "pattern $pattern is not in the direct vectors"
}
set load [expr 0x[lindex [read_lines [file join $vectors direct_load.hex]] $index]]
set state [expr 0x[lindex [read_lines [file join $vectors direct_state.hex]] $index]]
set care [expr 0x[lindex [read_lines [file join $vectors direct_state_mask.hex]] $index]]

# Find a flop that must take its D input at one of the pulses, because its
# expected state differs from its load, and whose D pin is on a plain
# internal net. Forced to the opposite of the expected state, that net
# leaves the flop wrong whichever pulse it takes last.
set channel [open $netlist]
set text [read $channel]
close $channel
set flops [read_lines [file join $vectors flops.txt]]
set changed [expr {($load ^ $state) & $care}]
for {set flop 0} {$flop < [llength $flops]} {incr flop} {
    if {!(($changed >> $flop) & 1)} continue
    set name [lindex $flops $flop]
    set start [string first " \\$name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    if {$start < 0} continue
    set span [string range $text $start [string first ";" $text $start]]
    if {[regexp {\.D\(([A-Za-z_][A-Za-z0-9_]*)\)} $span -> net]} {
        set value [expr {1 - (($state >> $flop) & 1)}]
        set channel [open $choice w]
        puts $channel "$net=$value"
        puts $channel $name
        close $channel
        puts "stuck_net_transition: pattern $pattern expects $name to end at [expr {1 - $value}] from its D net $net,\
 which is forced to $value"
        exit 0
    }
}
fail_now "pattern $pattern changes no flop with a D pin on a plain net"
