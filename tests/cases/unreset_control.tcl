#!/usr/bin/env tclsh
# Control flop without reset, a case for the four-state workload check

lassign $argv netlist unreset_netlist
if {$netlist eq "" || $unreset_netlist eq ""} {
    puts stderr "usage: unreset_control.tcl NETLIST UNRESET_NETLIST"
    exit 2
}
set register {u_selector.u_pass_engine.read_enable[2]}

set channel [open $netlist]
set text [read $channel]
close $channel

# Find every copy of the register's flop by its RTL name
set pattern "^\\s*\\S+\\s+(\\\\[string map {. \\. [ \\[ ] \\]} $register]\\$\\S*)\\s"
set spans [regexp -all -line -indices -inline $pattern $text]
if {![llength $spans]} {
    puts stderr "unreset_control: no flop of $register in $netlist"
    exit 1
}

# Tie each copy's data input to its own output, so that the flop keeps the X it starts with.
# Edit from the last copy back, which leaves the earlier indices valid.
set names {}
foreach {- name_span} $spans {
    set names [linsert $names 0 $name_span]
}
foreach name_span $names {
    set start [lindex $name_span 0]
    set end [string first ";" $text $start]
    set instance [string range $text $start $end]
    if {![regexp {\.(QN|Q)\(([^)]*)\)} $instance -> pin output] || ![regexp {\.D\([^)]*\)} $instance]} {
        puts stderr "unreset_control: [string range $text {*}$name_span] has no D and Q or QN pin"
        exit 1
    }
    regsub {\.D\([^)]*\)} $instance ".D($output)" instance
    set text [string replace $text $start $end $instance]
    puts "unreset_control: [string range $instance 0 [string first " " $instance]-1] takes D from its $pin"
}

file mkdir [file dirname $unreset_netlist]
set channel [open $unreset_netlist w]
puts -nonewline $channel $text
close $channel
puts "unreset_control: wrote $unreset_netlist, $register keeps its power-up X"
