#!/usr/bin/env tclsh
# Memory without writes, a case for the BIST check of a netlist

lassign $argv netlist stuck_netlist
set memory {u_selector.g_bank[1].u_bank.u_state.u_ram}

set channel [open $netlist]
set text [read $channel]
close $channel

# Tie the write enable of one state macro low
set start [string first " \\$memory " $text]
if {$start < 0} {
    puts stderr "stuck_write: $memory not found in $netlist"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.we_in\([^)]*\)} $instance {.we_in(1'b0)} instance]} {
    puts stderr "stuck_write: $memory has no we_in connection"
    exit 1
}
set text [string replace $text $start $end $instance]

file mkdir [file dirname $stuck_netlist]
set channel [open $stuck_netlist w]
puts -nonewline $channel $text
close $channel
puts "stuck_write: wrote $stuck_netlist, $memory never writes"
