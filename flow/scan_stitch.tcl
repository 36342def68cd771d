# Scan chain stitching

set input_db $env(BUILD)/global_place/$env(DESIGN).odb
source flow/load.tcl
set out_dir $env(BUILD)/scan_stitch
file mkdir $out_dir
set db [ord::get_db]
set chain_count [llength [get_ports {scan_in[*]}]]
set fab_chains $env(SCAN_FAB_CHAINS)
set port_buffer [$db findMaster $env(SCAN_PORT_BUFFER)]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {net} {
    for {set level 0} {$level < 32} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock. The reset synchronizer stays out of the
# chains, because a chain through its first stage would break the crossing.
set flops [dict create core_clk {} fab_clk {}]
set synchronizer {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {\.u_sync\.stage[0-9]} [$inst getName]]} {
        lappend synchronizer $inst
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock [list $inst {*}[center $inst]]
}
puts "scan_stitch: [llength [dict get $flops core_clk]] core_clk flops,\
 [llength [dict get $flops fab_clk]] fab_clk flops, [llength $synchronizer] synchronizer flops left out"
if {[llength $synchronizer] != 2} {
    error "scan_stitch: expected the two synchronizer flops, found [llength $synchronizer]"
}

# Let each synchronizer flop take its own data input in shift, so that its
# scan mux sees no second signal.
foreach inst $synchronizer {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm D] getNet]
}

# Cut each clock's flops into strips of equal count from west to east, one
# strip a chain
proc strips {members count} {
    set sorted [lsort -integer -index 1 $members]
    set total [llength $sorted]
    set result {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}
set groups [concat [strips [dict get $flops fab_clk] $fab_chains] \
    [strips [dict get $flops core_clk] [expr {$chain_count - $fab_chains}]]]

# Order a strip by nearest neighbour, from the flop nearest its scan input
proc nearest_order {members start_x start_y} {
    set left $members
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $left]} {
        set best -1
        set best_distance 0
        set index 0
        foreach member $left {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $member 0]
        set x [lindex $member 1]
        set y [lindex $member 2]
    }
    return $order
}

# Stitch each chain: scan_in through a buffer to the first SI, each QN to the
# next SI, the last QN to the scan_out buffer that synthesis left on a tie cell
# Name each flop as the netlist does, without the database's escapes. The
# polarity tells whether the flop holds the bit shifted in or its inverse,
# since each SDFH passes its inverted state on from QN.
set table [open $out_dir/chains.tsv w]
puts $table "chain\tposition\tinstance\tclock\tpolarity"
set report [open $out_dir/chains.rpt w]
puts $report [format "%-5s %-8s %6s %10s %10s %s" chain clock flops first_um last_um scan_out]
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $fab_chains ? "fab_clk" : "core_clk"}]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_box [$in_port getBBox]
    set in_x [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
    set in_y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]
    set order [nearest_order [lindex $groups $chain] $in_x $in_y]

    # Buffer the scan input at its pin
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    $buffer setLocation $in_x [expr {$in_y + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous

    # Chain the flops in order
    set position 0
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set polarity [expr {$position % 2 ? "inverted" : "true"}]
        puts $table "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$clock\t$polarity"
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_qn_${chain}_$position"]
            [$inst findITerm QN] connect $previous
        }
        incr position
    }

    # Drive the scan output from the last QN
    set out_driver [[$out_port getNet] getFirstOutput]
    if {$out_driver eq "NULL"} {
        error "scan_stitch: scan_out\[$chain\] has no buffer"
    }
    set out_input [[$out_driver getInst] findITerm A]
    set tie_net [$out_input getNet]
    if {$tie_net ne "NULL"} {
        lappend ties $tie_net
    }
    $out_input disconnect
    $out_input connect $previous
    set out_polarity [expr {[llength $order] % 2 ? "inverted" : "true"}]
    lassign [center [lindex $order 0]] first_x first_y
    lassign [center [lindex $order end]] last_x last_y
    puts $report [format "%-5d %-8s %6d %10.1f %10.1f %s" $chain $clock [llength $order] \
        [expr {$first_y / double($dbu)}] [expr {$last_y / double($dbu)}] $out_polarity]
}
close $table
close $report

# Remove the tie cells that only fed the scan outputs
set removed 0
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan_stitch: $chain_count chains stitched, $removed tie cells removed"

# Remove the buffers and inverters left without a load, which fed only the
# scan inputs that the swap tied to each flop's own output
set dead 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]] || [$inst isDoNotTouch]} {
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
        incr dead
        set found 1
    }
}
puts "scan_stitch: $dead buffers and inverters without a load removed"

# Check every scan flop's scan input: chained, or the synchronizer's own data
set loops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq [[$inst findITerm QN] getNet]} {
        puts "scan_stitch: [$inst getName] still takes its own output"
        incr loops
    }
}
if {$loops > 0} {
    error "scan_stitch: $loops flops left out of the chains"
}

# Save the results
set summary [open $out_dir/summary.rpt w]
puts $summary "chains $chain_count, [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops fab_clk]]}] flops stitched, synchronizer flops left out: [llength $synchronizer]"
close $summary
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
puts "scan_stitch: wrote $out_dir/$env(DESIGN).odb"
