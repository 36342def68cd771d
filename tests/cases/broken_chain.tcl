#!/usr/bin/env tclsh
# Broken scan chain case for the scan shift check

lassign $argv netlist chain_list broken_netlist
set chain 5
set position 300

# Find the flop at the break and the one before it
set channel [open $chain_list]
gets $channel
set names [dict create]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] row_chain row_position instance
    if {$row_chain == $chain} {
        dict set names $row_position $instance
    }
}
close $channel
if {![dict exists $names $position]} {
    puts stderr "broken_chain: chain $chain has no position $position in $chain_list"
    exit 1
}
set skipped [dict get $names [expr {$position - 1}]]
set broken [dict get $names $position]

# Feed the flop at the break from the scan input of the flop before it, so
# that the chain loses one flop and one inversion
set channel [open $netlist]
set text [read $channel]
close $channel
proc instance_span {text name} {
    set start [string first " \\$name " $text]
    if {$start < 0} {
        set start [string first " $name " $text]
    }
    if {$start < 0} {
        return {}
    }
    return [list $start [string first ";" $text $start]]
}
lassign [instance_span $text $skipped] skipped_start skipped_end
lassign [instance_span $text $broken] broken_start broken_end
if {$skipped_start eq "" || $broken_start eq ""} {
    puts stderr "broken_chain: $skipped or $broken not found in $netlist"
    exit 1
}
if {![regexp {\.SI\(([^)]*)\)} [string range $text $skipped_start $skipped_end] -> skipped_input]} {
    puts stderr "broken_chain: $skipped has no SI connection"
    exit 1
}
set broken_text [string range $text $broken_start $broken_end]
regsub {\.SI\([^)]*\)} $broken_text ".SI($skipped_input)" broken_text
set text [string replace $text $broken_start $broken_end $broken_text]

# Write the copy
file mkdir [file dirname $broken_netlist]
set channel [open $broken_netlist w]
puts -nonewline $channel $text
close $channel
puts "broken_chain: wrote $broken_netlist, chain $chain skips position [expr {$position - 1}] ($skipped)"
