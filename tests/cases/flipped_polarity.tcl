#!/usr/bin/env tclsh
# Chain list with one chain's polarity flipped

lassign $argv chain_list chain flipped_list
if {$chain_list eq "" || ![string is integer -strict $chain] || $flipped_list eq ""} {
    puts stderr "usage: flipped_polarity.tcl CHAINS_TSV CHAIN FLIPPED_TSV"
    exit 2
}

# Swap true and inverted on every row of the chain
set channel [open $chain_list]
set header [gets $channel]
set chain_column [lsearch -exact [split $header "\t"] chain]
set polarity_column [lsearch -exact [split $header "\t"] polarity]
if {$chain_column < 0 || $polarity_column < 0} {
    puts stderr "flipped_polarity: $chain_list has no chain or polarity column"
    exit 1
}
set lines [list $header]
set flipped 0
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields $chain_column] eq $chain} {
        set polarity [lindex $fields $polarity_column]
        lset fields $polarity_column [expr {$polarity eq "true" ? "inverted" : "true"}]
        incr flipped
    }
    lappend lines [join $fields "\t"]
}
close $channel
if {!$flipped} {
    puts stderr "flipped_polarity: chain $chain is not in $chain_list"
    exit 1
}

# Write the copy
file mkdir [file dirname $flipped_list]
set channel [open $flipped_list w]
puts $channel [join $lines "\n"]
close $channel
puts "flipped_polarity: wrote $flipped_list, chain $chain with $flipped flops flipped"
