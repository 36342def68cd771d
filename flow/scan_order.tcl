# Scan chain order by clock arrival

# Chains were stitched by location before the tree existed, so neighbours in
# a chain often sit on different leaves, and every hop into a later leaf
# needed hold buffers. Each chain keeps its flops, but is restitched from the
# latest clock arrival to the earliest, leaf by leaf, and by nearest
# neighbour within a leaf. A hop then never captures later than it launches.
set chain_count [llength [get_ports {scan_in[*]}]]
set order_corner $env(HOLD_CORNER)

# A spare buffer has no load by design, so it must never count as one that
# the restitch left unloaded. Setup repair after placement can also split a
# net with a pair of inverters, so inverters count as well.
proc is_repair_buffer {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clk* $name] || [string match spare_* $name]} {
        return 0
    }
    expr {[string match BUF* $master] || [string match INV* $master]}
}

# Follow a net through buffers to the scan inputs that it feeds
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[is_repair_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set found [concat $found [scan_loads [[$inst findITerm Y] getNet]]]
        }
    }
    return $found
}

# Trace a chain from its scan input: the net of its first scan input, its
# flops, and the buffer input that takes the last flop to the scan output
proc trace_chain {chain} {
    global block
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first [scan_loads $port_net]
    if {[llength $first] != 1} {
        error "scan_order: scan_in\[$chain\] reaches [llength $first] scan inputs"
    }
    set head [[lindex $first 0] getNet]
    set members {}
    set next $first
    while {[llength $next] == 1} {
        set flop [[lindex $next 0] getInst]
        lappend members $flop
        if {[llength $members] > 100000} {
            error "scan_order: chain $chain does not end"
        }
        set next [scan_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
        error "scan_order: chain $chain forks after [llength $members] flops"
    }

    # Take the buffer that drives the scan output. Buffers between it and
    # the last flop may also drive logic, so only this one is rewired.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver [$out_net getFirstOutput]
    if {$out_driver eq "NULL" || [llength [$out_net getITerms]] != 1} {
        error "scan_order: scan_out\[$chain\] is not driven by a buffer of its own"
    }
    set tail [[$out_driver getInst] findITerm A]
    if {$tail eq "NULL"} {
        error "scan_order: scan_out\[$chain\] is driven by [[[$out_driver getInst] getMaster] getName]"
    }

    # Check that the buffers behind it lead back to the last flop
    set net [$tail getNet]
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        if {[$driver getInst] eq [lindex $members end]} {
            return [list $head $members $tail]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![is_repair_buffer [$driver getInst]]} {
            break
        }
        set net [$input getNet]
    }
    error "scan_order: scan_out\[$chain\] does not lead back to the last flop of its chain"
}

# Clock arrival of a flop at the hold corner, early edge
proc arrival_at {inst} {
    global order_corner
    set pin [get_pins "[$inst getName]/CLK"]
    with_output_to_variable text {report_arrival -scene $order_corner $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan_order: no clock arrival at [$inst getName]/CLK: $text"
    }
    return $early
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops: leaves from the latest arrival down, nearest
# neighbour inside each leaf, starting from the scan input
proc leaf_order {members start} {
    set leaves [dict create]
    foreach inst $members {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf insts} $leaves {
        set sum 0.0
        foreach inst $insts {
            set sum [expr {$sum + [arrival_at $inst]}]
        }
        lappend ranked [list $leaf [expr {$sum / [llength $insts]}] $insts]
    }
    set order {}
    lassign $start x y
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set left [lindex $entry 2]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach inst $left {
                lassign [center $inst] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            lassign [center $inst] x y
        }
    }
    return $order
}

# Restitch each chain and write its table
set table [open $out_dir/chains.tsv w]
puts $table "chain\tposition\tinstance\tclock\tpolarity"
set report [open $out_dir/scan_order.rpt w]
puts $report [format "%-5s %6s %6s %12s %12s" chain flops leaves first_ps last_ps]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] head members tail
    set head_driver [$head getFirstOutput]
    if {$head_driver ne "NULL"} {
        set start [center [$head_driver getInst]]
    } else {
        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set start [list [$box xMin] [$box yMin]]
    }
    set order [leaf_order $members $start]
    if {[llength $order] != [llength $members]} {
        error "scan_order: chain $chain lost flops"
    }

    # Take every old scan connection off, then chain the flops in the new order
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    $tail disconnect
    set previous $head
    set position 0
    set clock [expr {$chain < $env(SCAN_FAB_CHAINS) ? "fab_clk" : "core_clk"}]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set polarity [expr {$position % 2 ? "inverted" : "true"}]
        puts $table "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$clock\t$polarity"
        set previous [[$inst findITerm QN] getNet]
        incr position
    }
    $tail connect $previous
    set leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
    puts $report [format "%-5d %6d %6d %12.1f %12.1f" $chain [llength $order] $leaves \
        [arrival_at [lindex $order 0]] [arrival_at [lindex $order end]]]
}
close $table
close $report

# Remove repair buffers that only fed the old scan connections
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_repair_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        incr unloaded
    }
}
puts "scan_order: $chain_count chains restitched by clock arrival at $order_corner, $unloaded unloaded buffers removed"
