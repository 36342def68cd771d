#!/usr/bin/env tclsh
# Output flop without reset, a case for the four-state check

lassign $argv netlist unreset_netlist
set port {eg_valid[3]}

set channel [open $netlist]
set text [read $channel]
close $channel

# Return the start and end of the instance that drives a net on Y or QN
proc driver_span {text net} {
    foreach pin {Y QN} {
        set at [string first ".$pin\($net\)" $text]
        if {$at >= 0} {
            set start [expr {[string last ";" $text $at] + 1}]
            return [list $start [string first ";" $text $at]]
        }
    }
    return {}
}

# Follow buffers and inverters back from the port to its flop
set net $port
for {set level 0} {$level < 8} {incr level} {
    set span [driver_span $text $net]
    if {![llength $span]} {
        puts stderr "unreset_output: no driver of $net in $netlist"
        exit 1
    }
    lassign $span start end
    set instance [string range $text $start $end]
    regexp {^\s*(\S+)\s+(\S+)} $instance -> master name
    if {[string match SDFH* $master]} {
        break
    }
    if {![regexp {^(BUF|INV|HB)} $master] || ![regexp {\.A\(([^)]*)\)} $instance -> net]} {
        puts stderr "unreset_output: $port passes $master $name, which is no buffer or inverter"
        exit 1
    }
}
if {![string match SDFH* $master]} {
    puts stderr "unreset_output: no flop found behind $port"
    exit 1
}

# Tie the flop's data input to its own output, so that it keeps whatever it starts with
regexp {\.QN\(([^)]*)\)} $instance -> output
regsub {\.D\([^)]*\)} $instance ".D($output)" instance
set text [string replace $text $start $end $instance]

file mkdir [file dirname $unreset_netlist]
set channel [open $unreset_netlist w]
puts -nonewline $channel $text
close $channel
puts "unreset_output: wrote $unreset_netlist, $name behind $port holds its own output"
