# Floorplan and scan check

set def_file $::env(PLACED_DEF)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : ""}]
set routed_def [expr {[info exists ::env(ROUTED_DEF)] ? $::env(ROUTED_DEF) : ""}]
# The shared settings and the variant's, which come later and win
set flow_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk flow/variants/standard.mk"}]
# Starting-utilization ceiling of each outline that the specification fixes,
# die width x height in um: the standard's bar sized its outline, and the
# compact derivative's slot fixes its outline and with it the ceiling.
set ceilings {304.56x203.04 50.0 272.16x181.44 63.0}
set max_slvt_share 28.0
set channel_min 8.0
set channel_max 10.0
set sliver_max 0.5
set top_signal_layer M7
set supply_layers {M8 M9}

# Read the layout
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_folder/fakeram7_256x256.lef
read_lef $lef_folder/fakeram_256x128.lef
puts "check: reading $def_file"
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set passed 0
set failed 0

proc result {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: [string trim $text]"
    } else {
        incr failed
        puts "FAIL $name: [string trim $text]"
    }
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Flow settings
set settings [dict create]
set unread {}
foreach config_file $flow_config {
    if {![file readable $config_file]} {
        lappend unread $config_file
        continue
    }
    set channel [open $config_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*([^#]*)} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $channel
}
result settings_read [expr {![llength $unread]}] "flow settings read from $flow_config, [llength $unread] unreadable [join $unread]"
proc setting {name} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return ""
}

# Fixed outline
# DIE_AREA and CORE_AREA give x0 y0 x1 y1 in um. The bumps are anchored at the
# die's lower-left corner, so the die must start at the origin.
proc box_setting {name} {
    global dbu
    set values [setting $name]
    if {[llength $values] != 4} {
        return {}
    }
    foreach value $values {
        if {![string is double -strict $value]} {
            return {}
        }
    }
    return [lmap value $values { expr {round($value * $dbu)} }]
}
set fixed_die [box_setting DIE_AREA]
set fixed_core [box_setting CORE_AREA]
set die_ok 0
if {[llength $fixed_die]} {
    lassign $fixed_die x0 y0 x1 y1
    set die_ok [expr {$x0 == 0 && $y0 == 0 && ($x1 - $x0) * 2 == ($y1 - $y0) * 3}]
}
result die_setting $die_ok \
    "DIE_AREA in $flow_config is '[setting DIE_AREA]' um, which must start at 0 0 and be exactly 3:2 with the long side east-west"
set site_width 0
set row_height 0
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        set site_width [$site getWidth]
        set row_height [$site getHeight]
        break
    }
}
set core_ok 0
if {[llength $fixed_die] && [llength $fixed_core] && $site_width && $row_height} {
    lassign $fixed_die die_x0 die_y0 die_x1 die_y1
    lassign $fixed_core core_x0 core_y0 core_x1 core_y1
    set core_ok [expr {$core_x0 > $die_x0 && $core_y0 > $die_y0 && $core_x1 < $die_x1 && $core_y1 < $die_y1
        && ($core_x0 - $die_x0) % $site_width == 0 && ($core_x1 - $core_x0) % $site_width == 0
        && ($core_y0 - $die_y0) % $row_height == 0 && ($core_y1 - $core_y0) % $row_height == 0}]
}
result core_setting $core_ok \
    "CORE_AREA in $flow_config is '[setting CORE_AREA]' um, which must lie inside DIE_AREA on whole sites and rows"

proc box_text {box} {
    if {![llength $box]} {
        return "none"
    }
    lassign $box x0 y0 x1 y1
    return "[um $x0] [um $y0] [um $x1] [um $y1]"
}
set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set placed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result outline [expr {[llength $fixed_die] && $placed_die eq $fixed_die && $placed_core eq $fixed_core}] \
    "die [box_text $placed_die] and core [box_text $placed_core] um in $def_file, fixed die [box_text $fixed_die] and core [box_text $fixed_core]"

# The ceiling of this outline
set outline_key [format "%.2fx%.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set max_utilization 0.0
if {[dict exists $ceilings $outline_key]} {
    set max_utilization [dict get $ceilings $outline_key]
}
result utilization_ceiling [expr {$max_utilization > 0}] \
    "outline $outline_key um, starting-utilization ceiling [format %.0f $max_utilization]% (outlines with a ceiling: [dict keys $ceilings])"

# Starting utilization
# This is read from the floorplan stage's DEF, before the scan swap and any
# repair, so every flop is counted as its scan twin.
set start_die {}
set start_area 0.0
set start_cells 0
set unknown {}
if {$floorplan_def ne "" && [file readable $floorplan_def]} {
    puts "check: reading $floorplan_def"
    set channel [open $floorplan_def]
    set in_components 0
    set scale 1
    set db [ord::get_db]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set scale [expr {double($dbu) / $units}]
        } elseif {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set start_die [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
        } elseif {[regexp {^COMPONENTS } $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            regsub {^DFFHQN} $master_name SDFH master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                lappend unknown $master_name
                continue
            }
            set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
            incr start_cells
        }
    }
    close $channel
}
result floorplan_outline [expr {[llength $fixed_die] && $start_die eq $fixed_die}] \
    "die [box_text $start_die] um in floorplan DEF '$floorplan_def', fixed die [box_text $fixed_die]"
set start_ok 0
set start_utilization 0.0
if {$start_cells && ![llength $unknown] && [llength $fixed_core]} {
    lassign $fixed_core x0 y0 x1 y1
    set start_utilization [expr {100.0 * $start_area / (double($x1 - $x0) * ($y1 - $y0))}]
    set start_ok [expr {$start_utilization <= $max_utilization}]
}
result start_utilization $start_ok \
    [format "%.2f%% of the fixed core at the floorplan (%d cells as scan twins, taps and macros, %d unknown masters), at most %.0f%%" \
        $start_utilization $start_cells [llength [lsort -unique $unknown]] $max_utilization]

# Utilization at placement, before the clock tree
set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
result utilization [expr {$utilization <= $max_utilization}] \
    [format "%.2f%% of the core after placement, before the clock tree (cells, taps and macros), at most %.0f%%" $utilization $max_utilization]

# Routed utilization, reported beside the ceiling: the clock tree, hold and
# timing repair come after the placement that the ceiling judges. Fill cells
# are left out.
if {$routed_def ne ""} {
    set routed_area 0.0
    set routed_cells 0
    set routed_unknown {}
    set routed_ok 0
    if {[file readable $routed_def]} {
        puts "check: reading $routed_def"
        set channel [open $routed_def]
        set in_components 0
        set db [ord::get_db]
        while {[gets $channel line] >= 0} {
            if {[regexp {^COMPONENTS } $line]} {
                set in_components 1
            } elseif {[regexp {^END COMPONENTS} $line]} {
                set routed_ok 1
                break
            } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
                if {[string match FILLER* $master_name]} continue
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    lappend routed_unknown $master_name
                    continue
                }
                set routed_area [expr {$routed_area + double([$master getWidth]) * [$master getHeight]}]
                incr routed_cells
            }
        }
        close $channel
    }
    set routed_utilization [expr {100.0 * $routed_area / (double([$core dx]) * [$core dy])}]
    result routed_utilization [expr {$routed_ok && $routed_cells && ![llength $routed_unknown]}] \
        [format "%.2f%% of the core routed (%d cells, taps and macros without fill, %d unknown masters) in '%s', reported beside the ceiling of %.0f%% at placement" \
            $routed_utilization $routed_cells [llength [lsort -unique $routed_unknown]] $routed_def $max_utilization]
} else {
    puts "check: routed utilization not read, no routed layout given"
}

# Macro set
set configs 0
set tables 0
foreach inst $macros {
    switch -- [[$inst getMaster] getName] {
        fakeram7_256x256 { incr configs }
        fakeram_256x128 { incr tables }
    }
}
result macro_count [expr {[llength $macros] == 12 && $configs == 4 && $tables == 8}] \
    "[llength $macros] macros, $configs fakeram7_256x256 and $tables fakeram_256x128 (expected 12, 4 and 8)"

# Macro placement
set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "[$inst getName] ([$inst getPlacementStatus])"
    }
}
result macro_fixed [expr {![llength $misplaced]}] \
    "[llength $misplaced] macros outside the core or not fixed [lrange $misplaced 0 3]"

# Macro orientation
# A macro's pins lie on one edge, which must face the die's centre line: mirrored (MY) in the west half, upright (R0) in the east.
set turned {}
foreach inst $macros {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west [expr {$centre_x < $die_centre_x}]
    set expected [expr {$west ? "MY" : "R0"}]
    set pin_x {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend pin_x $x
        }
    }
    set pin_mean [expr {[llength $pin_x] ? [tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]) : $centre_x}]
    set facing [expr {$west ? $pin_mean > $centre_x : $pin_mean < $centre_x}]
    if {[$inst getOrient] ne $expected || !$facing} {
        lappend turned "[$inst getName] [$inst getOrient] (expected $expected)"
    }
}
result macro_orientation [expr {![llength $turned]}] \
    "[llength $turned] macros do not face the centre with their pin edge [lrange $turned 0 3]"

# Banks by quadrant
# Banks 0 and 2 stand west, 1 and 3 east; 0 and 1 south, 2 and 3 north.
set quadrants [dict create]
set wrong_bank {}
foreach inst $macros {
    set box [$inst getBBox]
    set east [expr {([$box xMin] + [$box xMax]) / 2.0 > $die_centre_x}]
    set north [expr {([$box yMin] + [$box yMax]) / 2.0 > $die_centre_y}]
    set quadrant [expr {$east + 2 * $north}]
    dict lappend quadrants $quadrant $inst
    if {[regexp {bank[^0-9/.]*([0-3])} [$inst getName] -> bank] && $bank != $quadrant} {
        lappend wrong_bank "[$inst getName] in the quadrant of bank $quadrant"
    }
}
set rows_ok 1
set row_text {}
foreach quadrant {0 1 2 3} {
    set members [expr {[dict exists $quadrants $quadrant] ? [dict get $quadrants $quadrant] : {}}]
    set masters [lsort [lmap inst $members { [$inst getMaster] getName }]]
    set bottoms [lsort -unique [lmap inst $members { [$inst getBBox] yMin }]]
    if {$masters ne {fakeram7_256x256 fakeram_256x128 fakeram_256x128} || [llength $bottoms] != 1} {
        set rows_ok 0
        lappend row_text "bank $quadrant: [llength $members] macros on [llength $bottoms] rows"
    }
}
result bank_rows $rows_ok "each quadrant holds one config and two table macros side by side $row_text"
result bank_names [expr {![llength $wrong_bank]}] "[llength $wrong_bank] macros stand outside their bank's quadrant [lrange $wrong_bank 0 3]"

# Pin channels
# The gap in front of each pin edge, up to the next macro of the same bank, holds the capture registers.
set narrow {}
foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_centre_x}]
    set edge [expr {$west ? [$box xMax] : [$box xMin]}]
    set gap {}
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {([$other_box xMin] + [$other_box xMax]) / 2.0 < $die_centre_x != $west} continue
        set distance [expr {$west ? [$other_box xMin] - $edge : $edge - [$other_box xMax]}]
        if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
            set gap $distance
        }
    }
    if {$gap eq ""} continue
    set gap_um [expr {double($gap) / $dbu}]
    if {$gap_um < $channel_min || $gap_um > $channel_max} {
        lappend narrow "[$inst getName] [format %.2f $gap_um] um"
    }
}
result pin_channels [expr {![llength $narrow]}] \
    "[llength $narrow] pin channels between macros are outside $channel_min to $channel_max um [lrange $narrow 0 3]"

# Keep-outs
# Every gap around a macro, to another macro or the core edge, is either closed or at least a channel wide,
# so that no cell lands in a sliver that the router cannot reach. A gap that no row reaches is closed.
set row_boxes [lmap row [$block getRows] { $row getBBox }]
proc holds_row {x0 y0 x1 y1} {
    global row_boxes
    foreach row_box $row_boxes {
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            return 1
        }
    }
    return 0
}
set slivers {}
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list \
        west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set beside [expr {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]
        set above [expr {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]
        set candidates {}
        if {$beside && [$other_box xMax] <= [$box xMin]} { lappend candidates west [expr {[$box xMin] - [$other_box xMax]}] }
        if {$beside && [$other_box xMin] >= [$box xMax]} { lappend candidates east [expr {[$other_box xMin] - [$box xMax]}] }
        if {$above && [$other_box yMax] <= [$box yMin]} { lappend candidates south [expr {[$box yMin] - [$other_box yMax]}] }
        if {$above && [$other_box yMin] >= [$box yMax]} { lappend candidates north [expr {[$other_box yMin] - [$box yMax]}] }
        foreach {side gap} $candidates {
            if {$gap < [dict get $gaps $side]} {
                dict set gaps $side $gap
            }
        }
    }
    dict for {side gap} $gaps {
        set gap_um [expr {double($gap) / $dbu}]
        if {$gap_um < $sliver_max || $gap_um >= $channel_min} continue
        switch -- $side {
            west { set area [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]] }
            east { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]] }
            south { set area [list [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [$box yMin]] }
            north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $gap}]] }
        }
        if {[holds_row {*}$area]} {
            lappend slivers "[$inst getName] $side [format %.2f $gap_um] um"
        }
    }
}
result keepouts [expr {![llength $slivers]}] \
    "[llength $slivers] gaps around macros hold rows and are wider than $sliver_max um and narrower than $channel_min um [lrange $slivers 0 3]"

# Pin sides
proc side_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set wrong_side {}
set egress_x [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected south
    if {[string match fab_in_data* $name]} {
        set expected west
    } elseif {[string match fab_out_data* $name]} {
        set expected east
    } elseif {[string match eg_* $name]} {
        set expected north
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong_side "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[side_of $box] ne $expected} {
        lappend wrong_side "$name [side_of $box] (expected $expected)"
    }
    if {[regexp {^eg_(valid|ready)\[(\d+)\]$} $name -> kind index]} {
        dict lappend egress_x $index [$box xMin]
    } elseif {[regexp {^eg_data\[(\d+)\]$} $name -> bit]} {
        dict lappend egress_x [expr {$bit / 32}] [$box xMin]
    }
}
result pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins on the wrong edge [lrange $wrong_side 0 3]"

# Egress order
set out_of_order {}
for {set port 1} {$port < 16} {incr port} {
    set previous [expr {$port - 1}]
    if {![dict exists $egress_x $port] || ![dict exists $egress_x $previous]} {
        lappend out_of_order "port $port missing"
        continue
    }
    if {[tcl::mathfunc::max {*}[dict get $egress_x $previous]] >= [tcl::mathfunc::min {*}[dict get $egress_x $port]]} {
        lappend out_of_order "port $port overlaps port $previous"
    }
}
result egress_order [expr {![llength $out_of_order]}] \
    "[llength $out_of_order] egress ports are not grouped west to east in port order [lrange $out_of_order 0 3]"

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} continue
            set level [$layer getRoutingLevel]
            if {!$supply && $level > $top_level} {
                lappend high_wires [$net getName]
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != 17} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_wires [$net getName]
                break
            }
        }
    }
}
result signal_layers [expr {![llength $high_pins] && ![llength $high_wires]}] \
    "[llength $high_pins] pins and [llength [lsort -unique $high_wires]] signal nets above $top_signal_layer"

# Other flow settings
result routing_setting [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer}] \
    "MAX_ROUTING_LAYER in $flow_config is '[setting MAX_ROUTING_LAYER]' (expected $top_signal_layer, with [join $supply_layers { and }] for power only)"
set limit [setting UTILIZATION_LIMIT]
result utilization_setting [expr {[string is double -strict $limit] && 100.0 * $limit <= $max_utilization}] \
    "UTILIZATION_LIMIT in $flow_config is '$limit' (at most [expr {$max_utilization / 100.0}])"
set channel_setting [setting PIN_CHANNEL]
result channel_setting [expr {[string is double -strict $channel_setting] && $channel_setting >= $channel_min && $channel_setting <= $channel_max}] \
    "PIN_CHANNEL in $flow_config is '$channel_setting' um ($channel_min to $channel_max)"

# Threshold voltage mix
# The LVT spare cells are left out of the count, so that they cannot dilute
# the SLVT share of the working logic.
set logic 0
set slvt 0
set spares 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
result slvt_share [expr {$logic > 0 && $share <= $max_slvt_share}] \
    [format "%d of %d logic instances (%.2f%%) are SLVT, at most %.0f%%, %d spare cells left out" \
        $slvt $logic $share $max_slvt_share $spares]

# Scan flops
set plain {}
set scan 0
set spare_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDF* $name]} {
        incr scan
    } elseif {[string match DFF* $name]} {
        lappend plain "[$inst getName] $name"
    }
}
result scan_flops [expr {$scan > 0 && ![llength $plain]}] \
    "$scan scan flops and $spare_flops spare scan flops, [llength $plain] flops left without scan [lrange $plain 0 3]"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
