# Scan chain trace

# Follow each chain from its scan input through buffers and inverters, which
# repair may have put on the scan paths, to the next scan input pin or the
# scan output. A flop's output also reaches its functional loads, which
# hold no scan input. Returns {kind object inversions}: kind is SI or PORT.
proc next_link {net inversions} {
    set queue [list [list $net $inversions]]
    set seen [dict create]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list PORT $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list SI $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + [regexp {INV} $master]}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_chains: [llength $found] scan paths leave net [$net getName]"
    }
    return [lindex $found 0]
}

# Trace every chain and write its list. The polarity tells whether a flop
# holds the bit shifted in at scan_in or its inverse.
set traced [open $out_dir/chains.tsv w]
puts $traced "chain\tposition\tinstance\tclock\tpolarity"
set chain_count [llength [get_ports {scan_in[*]}]]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $env(SCAN_FAB_CHAINS) ? "fab_clk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set position 0
    while 1 {
        lassign [next_link $net $inversions] kind object inversions
        if {$kind eq "PORT"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "scan_chains: chain $chain ends at [$object getName]"
            }
            break
        }
        set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
        puts $traced "$chain\t$position\t[string map {\\ {}} [$object getName]]\t$clock\t$polarity"
        set net [[$object findITerm QN] getNet]
        incr inversions
        incr position
    }
    lappend lengths $position
    lappend scan_out_polarity [expr {$inversions % 2 ? "inverted" : "true"}]
}
close $traced
lappend extra_lines "scan chains $chain_count, lengths [join $lengths { }], scan_out polarity [join $scan_out_polarity { }]"

# Compare the traced chains with the list that the clock tree stage ordered
set stitched [open $env(BUILD)/cts/chains.tsv r]
set expected [read $stitched]
close $stitched
set traced [open $out_dir/chains.tsv r]
set found [read $traced]
close $traced
if {$expected ne $found} {
    error "scan_chains: the chains in $out_dir differ from those ordered in $env(BUILD)/cts"
}
puts "scan_chains: $chain_count chains traced, as ordered"
