# Spare cells for metal-only ECOs

set spare_masters {}
foreach entry $env(SPARE_MIX) {
    lassign [split $entry :] master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    lappend spare_masters $master $count
}
set tie_master [$db findMaster $env(SPARE_TIE)]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Find the register centre of each lane, the crossbar and the config engine
set centres [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_selector\.g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
        set key lane$lane
    } elseif {[string match u_selector.u_crossbar.* $name]} {
        set key crossbar
    } elseif {[string match u_config_engine.* $name]} {
        set key config
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend centres $key [list $x $y]
}
foreach key {lane0 crossbar config} {
    if {![dict exists $centres $key]} {
        error "spares: no registers found for $key"
    }
}

# Keep groups off the macros and out of the placement regions, which the
# legalizer holds for their own members
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
            [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set reach [expr {3 * $dbu}]
proc is_free {x y} {
    global obstacles reach core
    if {$x - $reach < [$core xMin] || $x + $reach > [$core xMax] || $y - $reach < [$core yMin] || $y + $reach > [$core yMax]} {
        return 0
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x + $reach > $x0 && $x - $reach < $x1 && $y + $reach > $y0 && $y - $reach < $y1} {
            return 0
        }
    }
    return 1
}

# Find the bounds of the free core area on a 1 um raster
set free_x0 [$core xMax]
set free_y0 [$core yMax]
set free_x1 [$core xMin]
set free_y1 [$core yMin]
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $dbu} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $dbu} {
        if {[is_free $x $y]} {
            set free_x0 [expr {min($free_x0, $x)}]
            set free_y0 [expr {min($free_y0, $y)}]
            set free_x1 [expr {max($free_x1, $x)}]
            set free_y1 [expr {max($free_y1, $y)}]
        }
    }
}

# Shrink a grid over those bounds until enough of its points are free
set groups {}
set free_width [expr {$free_x1 - $free_x0}]
set free_height [expr {$free_y1 - $free_y0}]
set pitch [expr {max($free_width, $free_height)}]
while {[llength $groups] < $env(SPARE_GRID_GROUPS)} {
    set pitch [expr {$pitch - $dbu / 4}]
    set columns [expr {max(1, int($free_width / $pitch))}]
    set rows [expr {max(1, int($free_height / $pitch))}]
    set groups {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$free_x0 + round(($column + 0.5) * $free_width / $columns)}]
            set y [expr {$free_y0 + round(($row + 0.5) * $free_height / $rows)}]
            if {[is_free $x $y]} {
                lappend groups [list grid_[llength $groups] $x $y]
            }
        }
    }
}
set grid_groups [llength $groups]
puts [format "spares: grid of %d x %d at %.2f x %.2f um, %d points free" $columns $rows \
    [expr {$free_width / double($columns * $dbu)}] [expr {$free_height / double($rows * $dbu)}] $grid_groups]

# Add the groups near the register centres, side by side in x where a
# block takes several. They stand 10 um north of the centre, or south where
# that is not free. Groups right on the centres grew the clock tree by
# about 140 buffers and 110 ps of latency, and groups 10 um away did not.
set spacing [expr {8 * $dbu}]
set aside [expr {10 * $dbu}]
foreach {key count} [list crossbar $env(SPARE_CROSSBAR_GROUPS) config $env(SPARE_CONFIG_GROUPS)] {
    dict set local $key $count
}
foreach key [lsort [dict keys $centres lane*]] {
    dict set local $key $env(SPARE_LANE_GROUPS)
}
dict for {key count} $local {
    set points [dict get $centres $key]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    for {set index 0} {$index < $count} {incr index} {
        set offset [expr {round(($index - ($count - 1) / 2.0) * $spacing)}]
        set beside_y [expr {[is_free [expr {$x + $offset}] [expr {$y + $aside}]] ? $y + $aside : $y - $aside}]
        lappend groups [list ${key}_$index [expr {$x + $offset}] $beside_y]
    }
}

# Orientation of the rows by their height
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc place_spare {inst x y} {
    global core row_height site_width row_orients
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    if {[dict exists $row_orients $y]} {
        $inst setOrient [dict get $row_orients $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc tie_cell {name} {
    global block tie_master
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block [string map {_tie _low} $name]]
    [$tie findITerm L] connect $net
    return [list $tie $net]
}

# Create each group on two rows around its point. Logic inputs share one
# tie cell. Each flop gets a tie cell of its own on SE, SI, D and CLK, and
# stays free of dont_touch, because the tree builder stops on a dont_touch
# flop. With its clock pin held low it is no clock sink. Every tie cell and
# tie net is held, or repair puts buffers behind the ties.
set group_width [$tie_master getWidth]
foreach {master count} $spare_masters {
    incr group_width [expr {$count * [$master getWidth]}]
    if {[$master findMTerm CLK] ne "NULL"} {
        incr group_width [expr {$count * [$tie_master getWidth]}]
    }
}
proc next_place {inst} {
    global widths group_x group_y row_height
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    place_spare $inst [expr {$group_x + [lindex $widths $line]}] [expr {$group_y + $line * $row_height}]
    lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
}

set held {}
set held_nets {}
set spare_count [dict create]
set tie_count 0
foreach group $groups {
    lassign $group group_name x y
    set prefix spare_$group_name
    set group_x [expr {$x - $group_width / 4}]
    set group_y [expr {$y - $row_height}]
    set widths {0 0}
    lassign [tie_cell ${prefix}_tie] tie low
    next_place $tie
    lappend held $tie
    lappend held_nets $low
    incr tie_count
    set kinds [dict create]
    foreach {master count} $spare_masters {
        regexp {^([A-Z]+[0-9]*)x} [$master getName] -> kind
        set kind [string tolower $kind]
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict set kinds $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            next_place $inst
            dict incr spare_count [$master getName]
            if {[$master findMTerm CLK] ne "NULL"} {
                lassign [tie_cell ${prefix}_tie_${kind}_$index] flop_tie flop_low
                next_place $flop_tie
                lappend held $flop_tie
                lappend held_nets $flop_low
                incr tie_count
                foreach pin {SE SI D CLK} {
                    [$inst findITerm $pin] connect $flop_low
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend held $inst
        }
    }
}

# Hold the logic spares and the ties against repair
set_dont_touch [get_cells [lmap inst $held {$inst getName}]]
set_dont_touch [get_nets [lmap net $held_nets {$net getName}]]

# Report the groups and the count by cell
set report [open $out_dir/spares.rpt w]
foreach group $groups {
    lassign $group group_name x y
    puts $report [format "%-12s %9.3f %9.3f" $group_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
set total [tcl::mathop::+ {*}[dict values $spare_count]]
puts [format "spares: %d groups (%d on the grid, %d at the blocks), %d spare cells, %d tie cells" \
    [llength $groups] $grid_groups [expr {[llength $groups] - $grid_groups}] $total $tie_count]
dict for {master count} $spare_count {
    puts "spares: $master $count"
}
