# Repair and detailed placement

set input_db $env(BUILD)/scan_stitch/$env(DESIGN).odb
source flow/load.tcl
set out_dir $env(BUILD)/place
file mkdir $out_dir
set db [ord::get_db]

# Add the spare cells
source flow/spares.tcl

# Buffer each input port that meets logic directly, so that every port that
# switches drives a buffer of its own
set port_buffer [$db findMaster $env(SCAN_PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered 0
set guided 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set direct 0
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer "input_buffer_$buffered"]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block "input_buffered_$buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    # A variant with STAGE_PORT_CELLS set puts the buffer into the placement
    # guide of its loads, where they all lie in one
    if {$env(STAGE_PORT_CELLS) ne ""} {
        set groups [lsort -unique [lmap iterm $loads { [$iterm getInst] getGroup }]]
        if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
            [lindex $groups 0] addInst $buffer
            incr guided
        }
    }
    incr buffered
}
puts "place: $buffered input ports buffered, $guided of them guided with their loads"

# Size up the scan flops that drive long nets. Repair buffers such a net and
# leaves its flop, and the bank capture registers and bus stages all drive
# long runs, to the centre column or across the die.
set sized 0
foreach {from to} {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L} {
    estimate_parasitics -placement
    foreach cell [get_cells -filter "ref_name == $from" *] {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $pin slew_max] > $env(FLOP_SLEW_TARGET)} {
            replace_cell $cell $to
            incr sized
        }
    }
}
puts "place: $sized flop sizes raised for output slews over $env(FLOP_SLEW_TARGET) ps"

# Repair slew, load and fan-out, then setup on ideal clocks, so that the
# placed timing shows the logic's depth rather than unbuffered fan-outs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)

# Legalize, then fix the spares where they stand, so that no later
# legalization moves them, and list them for the check of the final layout
detailed_placement
check_placement -verbose
set spare_list [open $out_dir/spares.tsv w]
puts $spare_list "instance\tcell\tx\ty\torient"
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        puts $spare_list [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
}
close $spare_list

# Report timing at the slow corner with the SDC's derates and uncertainty
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $out_dir/endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.rpt

# List the worst paths with their logic depth, one endpoint each
set paths [open $out_dir/worst_paths.tsv w]
puts $paths "slack_ps\tdepth\tstartpoint\tendpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    puts $paths [format "%.1f\t%d\t%s\t%s" [get_property $path_end slack] [expr {max($depth - 1, 0)}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths

# Measure how far each macro's capture registers sit from its pin edge
set distances [open $out_dir/capture_distance.rpt w]
set farthest [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(.*u_bank\.)(config|status|state)_word} [$inst getName] -> prefix table]} {
        continue
    }
    set macro [$block findInst "${prefix}u_${table}.u_ram"]
    if {$macro eq "NULL"} {
        continue
    }
    set box [$macro getBBox]
    set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set distance [expr {abs([lindex [$inst getLocation] 0] - $pin_x) / double($dbu)}]
    set key [$macro getName]
    if {![dict exists $farthest $key] || $distance > [dict get $farthest $key]} {
        dict set farthest $key $distance
    }
}
dict for {macro distance} $farthest {
    puts $distances [format "%-45s %6.2f um" $macro $distance]
}
close $distances

# Report utilization and the threshold mix
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set lines [list \
    [format "utilization %.2f%% (cells, taps and macros over the core)" [expr {100 * $used / $core_area}]] \
    [format "cells %d without taps and macros, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]] \
    [format "setup WNS %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]]
set summary [open $out_dir/summary.rpt w]
puts $summary [join $lines \n]
close $summary
foreach line $lines {
    puts "place: $line"
}

# Save the results
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
puts "place: wrote $out_dir/$env(DESIGN).odb"
