# Floorplan of sncp

set input_netlist $env(BUILD)/synth/$env(DESIGN).v
source flow/load.tcl
set out_dir $env(BUILD)/floorplan
file mkdir $out_dir
set db [ord::get_db]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the cell area, counting every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQN} $name SDFH twin_name]} {
        set master [$db findMaster $twin_name]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %.1f um2 of scan cells (%d flops), %.1f um2 of macros" $cell_area $flop_count $macro_area]

# Take the outline fixed at RTL freeze
lassign $env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set rows [expr {int(round($core_height / $row_height))}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]
initialize_floorplan -site [$site getName] -die_area $env(DIE_AREA) -core_area $env(CORE_AREA)
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# Sort the macros by bank and table
set banks [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp -nocase {bank\D{0,3}([0-3])} $name -> bank]} {
        error "floorplan: no bank index in macro $name"
    }
    if {$master_name eq "fakeram7_256x256"} {
        set table config
    } elseif {[regexp -nocase {status} $name]} {
        set table status
    } elseif {[regexp -nocase {state} $name]} {
        set table state
    } else {
        error "floorplan: no table for macro $name ($master_name)"
    }
    if {[dict exists $banks $bank $table]} {
        error "floorplan: two $table macros in bank $bank"
    }
    dict set banks $bank $table $inst
}
foreach bank {0 1 2 3} {
    foreach table {config status state} {
        if {![dict exists $banks $bank $table]} {
            error "floorplan: bank $bank has no $table macro"
        }
    }
}

# Place the banks: 0 and 2 west, 1 and 3 east, 0 and 1 south. Pin edges face
# the centre, config innermost, with a channel in front of each pin edge.
set macro_height 0.0
foreach master_name $env(MACRO_NAMES) {
    set macro_height [expr {max($macro_height, [[$db findMaster $master_name] getHeight] / double($dbu))}]
}
set channel $env(PIN_CHANNEL)
proc snap {value origin pitch direction} {
    set count [expr {($value - $origin) / $pitch}]
    set count [expr {$direction eq "up" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
    return [expr {$origin + $count * $pitch}]
}
set south_y $core_y0
set north_y [snap [expr {$core_y1 - $macro_height}] $core_y0 $row_height down]
# Move a bank row by whole rows until the macro pins lie on the M4 tracks,
# since the router reaches no pin off its layer's tracks
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_ys [$m4_tracks getGridY]
set track_origin [lindex $track_ys 0]
set track_pitch_y [expr {[lindex $track_ys 1] - $track_origin}]
proc pin_offset {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    error "floorplan: [$inst getName] has no signal pin"
}
proc on_tracks {inst y} {
    global dbu track_origin track_pitch_y
    set pin_y [expr {round($y * $dbu) + [pin_offset $inst]}]
    return [expr {($pin_y - $track_origin) % $track_pitch_y == 0}]
}
proc track_row {insts y direction} {
    global row_height
    for {set step 0} {$step < 64} {incr step} {
        set candidate [expr {$direction eq "up" ? $y + $step * $row_height : $y - $step * $row_height}]
        set aligned 1
        foreach inst $insts {
            if {![on_tracks $inst $candidate]} {
                set aligned 0
            }
        }
        if {$aligned} {
            return $candidate
        }
    }
    error "floorplan: no row puts the macro pins on the M4 tracks"
}

set south_y [track_row [concat [dict values [dict get $banks 0]] [dict values [dict get $banks 1]]] $south_y up]
set north_y [track_row [concat [dict values [dict get $banks 2]] [dict values [dict get $banks 3]]] $north_y down]

# Stop on a bus channel below its minimum height
set bus_channel [expr {$north_y - $south_y - $macro_height}]
if {$bus_channel < $env(BUS_CHANNEL_MIN)} {
    error [format "floorplan: bus channel %.3f um, less than %s um" $bus_channel $env(BUS_CHANNEL_MIN)]
}

# Each bank is a row of three macros, from the core's edge towards the
# centre in the variant's order
set macro_order $env(MACRO_ORDER)
if {[lsort $macro_order] ne {config state status}} {
    error "floorplan: MACRO_ORDER '$macro_order' must name config, state and status once each"
}

set report [open $out_dir/floorplan.rpt w]
foreach bank {0 1 2 3} {
    set y [expr {$bank < 2 ? $south_y : $north_y}]
    if {$bank % 2 == 0} {
        # Mirror a west bank so that its pins face east
        set x $core_x0
        foreach table $macro_order {
            set inst [dict get $banks $bank $table]
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
            puts $report [format "bank %d %-6s %-34s MY x %8.3f y %8.3f pin edge %8.3f" \
                $bank $table [$inst getName] $x $y [expr {$x + $width}]]
            dict set channels $bank $table [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $macro_height}]]
            set x [snap [expr {$x + $width + $channel}] $core_x0 $site_width up]
        }
    } else {
        # Keep an east bank upright, with its pins on the west edge
        set x $core_x1
        foreach table $macro_order {
            set inst [dict get $banks $bank $table]
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set x [snap [expr {$x - $width}] $core_x0 $site_width down]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
            puts $report [format "bank %d %-6s %-34s R0 x %8.3f y %8.3f pin edge %8.3f" \
                $bank $table [$inst getName] $x $y $x]
            dict set channels $bank $table [list [expr {$x - $channel}] $y $x [expr {$y + $macro_height}]]
            set x [expr {$x - $channel}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Guide placement by the data flow: each macro's capture registers go in the
# channel in front of its pins, bus stage 1 in the west and stage 2 in the
# east part of the bus channel.
proc guide {name box members} {
    global block dbu
    if {![llength $members]} {
        error "floorplan: no cells found for the guide $name"
    }
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: guide %s, %d cells in %.1f %.1f %.1f %.1f" $name [llength $members] {*}$box]
}
set bus_west [expr {[lindex [dict get $channels 0 config] 2]}]
set bus_east [expr {[lindex [dict get $channels 1 config] 0]}]
set bus_low [expr {$south_y + $macro_height}]
set bus_high $north_y
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {bus_pipeline\.stage([12])} $name -> stage]} {
        dict lappend members bus_stage$stage $inst
        continue
    }
    if {![regexp {^(.*bank\D{0,3}([0-3])\D.*?\.)(config|status|state)_word\\?\[} $name -> prefix bank table]} {
        continue
    }
    dict lappend members capture_${bank}_$table $inst
}
# A variant with STAGE_PORT_CELLS set also guides the cells between the
# stage registers and the bus's output ports with the registers, since the
# legalizer keeps cells outside a guide out of it, and a gap too narrow for
# more than the registers' guide would put those cells far from both.
if {$env(STAGE_PORT_CELLS) ne ""} {
    set port_cells 0
    foreach bterm [$block getBTerms] {
        if {![string match fab_out_data* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[regexp {bus_pipeline\.stage2} [$inst getName]]} {
            continue
        }
        set from_stage 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [[$iterm getNet] getFirstOutput]
            if {$source eq "NULL" || ![regexp {bus_pipeline\.stage2} [[$source getInst] getName]]} {
                set from_stage 0
            }
        }
        if {$from_stage} {
            dict lappend members bus_stage2 $inst
            incr port_cells
        }
    }
    puts "floorplan: $port_cells cells between stage 2 and the output ports guided with it"
}
foreach bank {0 1 2 3} {
    foreach table {config status state} {
        set members_of [expr {[dict exists $members capture_${bank}_$table] ? [dict get $members capture_${bank}_$table] : {}}]
        guide capture_${bank}_$table [dict get $channels $bank $table] $members_of
    }
}
# The variant gives the stage registers' guides: the bus channel west and
# east of the banks' pin channels (channel), or only the outer part of it,
# this many um from the core's edge (ends:WIDTH)
set stage_guide $env(STAGE_GUIDE)
if {$stage_guide eq "channel"} {
    set stage_west $bus_west
    set stage_east $bus_east
} elseif {[regexp {^ends:([0-9.]+)$} $stage_guide -> stage_width] && $stage_width > 0} {
    set stage_west [expr {min($bus_west, $core_x0 + $stage_width)}]
    set stage_east [expr {max($bus_east, $core_x1 - $stage_width)}]
} else {
    error "floorplan: STAGE_GUIDE '$stage_guide' is neither channel nor ends:WIDTH"
}
foreach stage {1 2} {
    set box [expr {$stage == 1 ? [list $core_x0 $bus_low $stage_west $bus_high] : [list $stage_east $bus_low $core_x1 $bus_high]}]
    set members_of [expr {[dict exists $members bus_stage$stage] ? [dict get $members bus_stage$stage] : {}}]
    guide bus_stage$stage $box $members_of
}

# Cut the rows around the macros and insert taps. A row piece that the tapper
# leaves without a tap gets one at its left end, since short pieces beside
# macros can be skipped.
set tap_master [$db findMaster $env(TAP_CELL)]
set tap_distance $env(TAP_DISTANCE)
tapcell -distance $tap_distance -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
    -halo_width_x 1.0 -halo_width_y 1.0
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set found 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] $y
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "floorplan: $added taps added in short rows"

# Place every pin where release 1.0 placed it. The table was drawn from that
# floorplan, in which the bus pins lay in a band around the bus channel, the
# egress pins at an even pitch over the centre column in port order, and the
# other pins on the south edge.
set pin_table [open $env(PIN_POSITIONS)]
set placed_pins 0
while {[gets $pin_table line] >= 0} {
    if {[string match #* $line] || [string match pin\t* $line]} {
        continue
    }
    lassign [split $line \t] pin_name layer status x0 y0 x1 y1
    set bterm [$block findBTerm $pin_name]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$bterm eq "NULL" || $tech_layer eq "NULL"} {
        error "floorplan: no port $pin_name or no layer $layer for the pin table"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    # The database calls the DEF's FIXED status FIRM
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed_pins
}
close $pin_table
if {$placed_pins != [llength [$block getBTerms]]} {
    error "floorplan: $placed_pins pins in $env(PIN_POSITIONS) for [llength [$block getBTerms]] ports"
}
puts "floorplan: $placed_pins pins placed from $env(PIN_POSITIONS)"

# Report the starting utilization with the taps as placed
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap_total [expr {$tap_total + $tap_area}]
    }
}
set start [expr {($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]
set limit $env(UTILIZATION_LIMIT)
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, bus channel %.3f um" \
    $die_width $die_height $core_width $core_height $bus_channel]
puts $report [format "scan cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_total $macro_area]
puts $report [format "starting utilization %.2f%%, at most %.2f%%" [expr {100 * $start}] [expr {100 * $limit}]]
close $report
puts [format "floorplan: starting utilization %.2f%% (scan cells, taps and macros over the core), at most %.2f%%" \
    [expr {100 * $start}] [expr {100 * $limit}]]
if {$start > $limit} {
    error "floorplan: starting utilization over the limit of $limit"
}

# Save the results
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
puts "floorplan: wrote $out_dir/$env(DESIGN).odb"
