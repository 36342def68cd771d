# Capture-cycle power and static IR drop

package require json

# The power step annotates the cycle and writes each instance's power, and
# the grid step solves both rails on such a table in a session without the
# libraries. With the libraries read, the solver adds a power set on an
# instance to the timer's power of it instead of replacing that. The grid
# step can start beside the power step, and waits for its table.
set step $::env(CAPTURE_IR_STEP)
set config_file $::env(CAPTURE_IR_CONFIG)
set out_dir $::env(CAPTURE_IR_OUT)
set power_table $out_dir/instances.tsv
set started [clock seconds]

proc fail_now {message} {
    puts "capture ir: $message"
    puts "capture ir: FAIL"
    exit 1
}

proc progress {message} {
    puts [format "capture ir: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

proc read_toml {file} {
    if {![file readable $file]} {
        fail_now "missing $file"
    }
    json::json2dict [exec python3 -c {import json, sys, tomllib; print(json.dumps(tomllib.load(open(sys.argv[1], "rb"))))} $file]
}

# Look a key up in the configuration, then in the files that it includes
proc setting {keys} {
    foreach table $::config_tables {
        if {[dict exists $table {*}$keys]} {
            return [dict get $table {*}$keys]
        }
    }
    fail_now "$::config_file and its includes set no [join $keys .]"
}

# Check the inputs of both steps
if {$step ni {power grid}} {
    fail_now "unknown step '$step', the steps are power and grid"
}
foreach file [list $::env(CAPTURE_IR_DEF) {*}$::env(CAPTURE_IR_LEFS) {*}$::env(CAPTURE_IR_LIBS) {*}$::env(CAPTURE_IR_MACRO_LIBS)] {
    if {![file readable $file]} {
        fail_now "missing input $file"
    }
}
file mkdir $out_dir

# Take the feed points, the macros' power and the bar from the sign-off configuration
set config [read_toml $config_file]
set config_tables [list $config]
if {[dict exists $config include]} {
    foreach include [dict get $config include] {
        lappend config_tables [read_toml $include]
    }
}
set configuration [file rootname [file tail $config_file]]
set sources [setting {power sources}]
set macro_mw [setting {power macro_mw}]
set drop_limit_pct [setting {limits ir_drop_pct}]

# Solve the grid
if {$step eq "grid"} {
    if {[info exists ::env(CAPTURE_IR_POWERS)]} {
        set power_table $::env(CAPTURE_IR_POWERS)
        if {![file readable $power_table]} {
            fail_now "missing instance powers $power_table"
        }
    }
    foreach lef $::env(CAPTURE_IR_LEFS) {
        read_lef $lef
    }
    read_def $::env(CAPTURE_IR_DEF)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    progress "read $::env(CAPTURE_IR_DEF)"

    # Set each layer's sheet and cut resistance from the kit's RC table, in
    # ohms per square at the layer's minimum width and per cut, rounded to the
    # milliohm. The kit gives none for the layers above M7 and V8, which take
    # those of the layer of their kind below.
    set rc_values [dict create]
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm_per_um]} {
            set width_um [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
            dict set rc_values $layer [format %.3f [expr {1000.0 * $kohm_per_um * $width_um}]]
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
            dict set rc_values $layer [format %.3f [expr {1000.0 * $kohm}]]
        }
    }
    close $channel
    set last [dict create ROUTING "" CUT ""]
    foreach layer [$tech getLayers] {
        set type [$layer getType]
        if {$type ni {ROUTING CUT}} {
            continue
        }
        set name [$layer getName]
        if {[dict exists $rc_values $name]} {
            dict set last $type [dict get $rc_values $name]
        } elseif {[dict get $last $type] ne ""} {
            dict set rc_values $name [dict get $last $type]
        }
    }
    dict for {name ohms} $rc_values {
        [$tech findLayer $name] setResistance $ohms
    }
    set listed {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend listed "[$layer getName] [$layer getResistance]"
        }
    }
    puts "capture ir: resistances in ohms: [join $listed {, }]"

    # Take the supply from the libraries' nominal voltage
    set supply ""
    foreach lib [concat $::env(CAPTURE_IR_LIBS) $::env(CAPTURE_IR_MACRO_LIBS)] {
        set channel [open $lib]
        set text [read $channel 20000]
        close $channel
        if {![regexp {nom_voltage\s*:\s*([0-9.eE+-]+)} $text -> volts]} {
            fail_now "$lib gives no nominal voltage"
        }
        if {$supply eq ""} {
            set supply $volts
        } elseif {$volts != $supply} {
            fail_now "$lib is at $volts V, and the other libraries at $supply V"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage $supply
        } elseif {[$net getSigType] eq "GROUND"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage 0
        }
    }

    # Feed each rail at the configuration's points alone, each a square of
    # the width of the strap under it as a pin of one port of the net. A
    # square that would overhang the end of its strap is moved back onto it,
    # as the sign-off's IR check does. A point on no strap fails, and so does
    # a port of the net's own, which would feed it too.
    dict for {rail points} $sources {
        set net [$block findNet $rail]
        if {$net eq "NULL"} {
            fail_now "the configuration feeds $rail, which the design does not have"
        }
        if {[llength [$net getBTerms]]} {
            fail_now "$rail has ports of its own, which would feed it besides the configuration's points"
        }
        set port [odb::dbBTerm_create $net ${rail}_feed]
        $port setIoType INOUT
        $port setSigType [$net getSigType]
        set pin [odb::dbBPin_create $port]
        foreach point $points {
            lassign $point layer x y
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set strap ""
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax]
                        && $y >= [$box yMin] && $y <= [$box yMax]} {
                        set strap $box
                    }
                }
            }
            if {$strap eq ""} {
                fail_now "the $rail feed point $point lies on no $layer wire of $rail"
            }
            set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
            set x [expr {min(max($x, [$strap xMin] + $half), [$strap xMax] - $half)}]
            set y [expr {min(max($y, [$strap yMin] + $half), [$strap yMax] - $half)}]
            odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
                [expr {$x + $half}] [expr {$y + $half}]
        }
        $pin setPlacementStatus FIRM
    }

    # Build each rail's grid while the power step runs, then wait for its
    # table. A power step that fails leaves a mark beside it.
    proc check_power_step {} {
        if {[file exists $::out_dir/power.failed]} {
            fail_now "the power step failed (see $::out_dir/power.out)"
        }
    }
    check_power_step
    dict for {rail points} $sources {
        check_power_grid -net $rail
        check_power_step
    }
    progress "built the grid of [join [dict keys $sources] { and }]"
    while {![file exists $power_table]} {
        check_power_step
        after 2000
    }

    # Read the instance powers, in W
    set table_w [dict create]
    set channel [open $power_table]
    set columns [split [gets $channel] "\t"]
    set total_column [lsearch -exact $columns total_w]
    if {[lindex $columns 0] ne "instance" || $total_column < 0} {
        fail_now "$power_table has no instance and total_w columns"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $columns] || ![string is double -strict [lindex $fields $total_column]]} {
            fail_now "$power_table holds a line that does not parse: '$line'"
        }
        dict set table_w [lindex $fields 0] [lindex $fields $total_column]
    }
    close $channel

    # Give every instance its power, and each macro its power at full access
    # on top. An instance with signal pins must be in the table.
    set grid_mw 0.0
    set found 0
    set unlisted {}
    set signal_pins [dict create]
    set macro_count [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $signal_pins $master_name]} {
            set count 0
            foreach term [$master getMTerms] {
                incr count [expr {[$term getSigType] ni {POWER GROUND}}]
            }
            dict set signal_pins $master_name $count
        }
        if {![dict exists $table_w $name]} {
            if {[dict get $signal_pins $master_name]} {
                lappend unlisted $name
            }
            continue
        }
        set watts [dict get $table_w $name]
        if {[$master isBlock]} {
            if {![dict exists $macro_mw $master_name]} {
                fail_now "macro $name of $master_name has no power at full access in the limits"
            }
            set watts [expr {$watts + [dict get $macro_mw $master_name] / 1000.0}]
            dict incr macro_count $master_name
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set grid_mw [expr {$grid_mw + 1000.0 * $watts}]
        incr found
    }
    if {$found != [dict size $table_w]} {
        fail_now "[expr {[dict size $table_w] - $found}] instances of $power_table are not in the design"
    }
    if {[llength $unlisted]} {
        fail_now "$power_table lacks [llength $unlisted] instances of the design, such as [join [lrange $unlisted 0 4] {, }]"
    }
    puts [format "capture ir: %d instances of %s at %.2f mW in all, with %s at full access" $found $power_table $grid_mw \
        [join [lmap {name count} $macro_count { string cat $count " " $name " at " [dict get $macro_mw $name] " mW" }] {, }]]

    # Solve each rail, fed at the configuration's points on its M9 straps
    file mkdir $out_dir/ir
    set results [dict create]
    dict for {rail points} $sources {
        set volts [expr {[[$block findNet $rail] getSigType] eq "GROUND" ? 0.0 : $supply}]
        tee -file $out_dir/ir/$rail.log [list analyze_power_grid -net $rail -voltage_file $out_dir/ir/$rail.voltage.csv]
        set channel [open $out_dir/ir/$rail.log]
        set text [read $channel]
        close $channel
        if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> node_v]} {
            fail_now "the solver gave no worst drop for $rail (see $out_dir/ir/$rail.log)"
        }

        # Check that the solver drew the power given to it
        if {![regexp {Total power\s*:\s*(\S+)\s*W} $text -> solver_w]} {
            fail_now "the solver gave no total power for $rail (see $out_dir/ir/$rail.log)"
        }
        if {abs(1000.0 * $solver_w - $grid_mw) > 0.01 * $grid_mw} {
            fail_now [format "the solver drew %.2f mW on %s, and the grid was given %.2f mW" \
                [expr {1000.0 * $solver_w}] $rail $grid_mw]
        }

        # Find the worst instance pin in the voltage map, which the bar
        # judges, as the sign-off's IR check does
        set channel [open $out_dir/ir/$rail.voltage.csv]
        set columns [split [string tolower [gets $channel]] ","]
        set x_column [lsearch $columns "x location"]
        set y_column [lsearch $columns "y location"]
        set v_column [lsearch $columns "voltage"]
        if {$x_column < 0 || $y_column < 0 || $v_column < 0} {
            fail_now "$out_dir/ir/$rail.voltage.csv has no place and voltage columns"
        }
        set pin_v -1.0
        set pin_count 0
        while {[gets $channel line] >= 0} {
            set fields [split $line ","]
            set drop [expr {abs([lindex $fields $v_column] - $volts)}]
            incr pin_count
            if {$drop > $pin_v} {
                set pin_v $drop
                set pin_at "[lindex $fields 0] at ([lindex $fields $x_column], [lindex $fields $y_column])"
            }
        }
        close $channel
        if {$pin_count == 0} {
            fail_now "$out_dir/ir/$rail.voltage.csv holds no pins"
        }
        set worst_mv [expr {1000.0 * $pin_v}]
        set worst_pct [expr {100.0 * $pin_v / $supply}]
        dict set results $rail [list $worst_mv $worst_pct [expr {1000.0 * $node_v}] $pin_at [expr {$worst_pct <= $drop_limit_pct}]]
        puts [format "capture ir: %s worst drop %.3f mV (%.2f%% of %.2f V) at %s, worst grid node %.3g mV" \
            $rail $worst_mv $worst_pct $supply $pin_at [expr {1000.0 * $node_v}]]
        progress "solved $rail"
    }

    # Judge each rail against the bar
    set figures_new [expr {![file exists $out_dir/figures.tsv]}]
    set figures [open $out_dir/figures.tsv a]
    if {$figures_new} {
        puts $figures "figure\tvalue"
    }
    set report [open $out_dir/report.txt a]
    puts $report ""
    puts $report [format "Static drop of %s (%.2f mW with the macros at full access), fed at the configuration's %s points,\
        at %s V (limit %s%% of the supply on each rail)" $power_table $grid_mw \
        [join [lmap {rail points} $sources { string cat [llength $points] " " $rail }] { and }] $supply $drop_limit_pct]
    puts $report ""
    puts $report [format "%-6s %12s %8s %18s %-6s %s" rail "worst (mV)" "%" "worst node (mV)" result "worst pin"]
    set passed 1
    dict for {rail result} $results {
        lassign $result worst_mv worst_pct node_mv pin_at ok
        if {!$ok} {
            set passed 0
        }
        puts $report [format "%-6s %12.3f %8.2f %18.3g %-6s %s" $rail $worst_mv $worst_pct $node_mv \
            [expr {$ok ? "pass" : "fail"}] $pin_at]
        puts $figures [format "%s_worst_mv\t%.4f" $rail $worst_mv]
        puts $figures [format "%s_worst_pct\t%.4f" $rail $worst_pct]
    }
    puts $figures "grid_power_mw\t[format %.4f $grid_mw]"
    puts $figures "supply_v\t$supply"
    puts $figures "ir_drop_limit_pct\t$drop_limit_pct"
    puts $figures "result\t[expr {$passed ? "PASS" : "FAIL"}]"
    close $figures
    close $report
    puts "capture ir: report $out_dir/report.txt"
    if {!$passed} {
        puts "capture ir: FAIL"
        exit 1
    }
    puts "capture ir: PASS"
    exit 0
}

# Check the inputs of the power step
set cycle $::env(CAPTURE_IR_CYCLE)
set mode_name $::env(CAPTURE_IR_MODE)
set activity_file $::env(CAPTURE_IR_ACTIVITY)
set workload_file $::env(CAPTURE_IR_WORKLOAD)
set scale [expr {[info exists ::env(CAPTURE_IR_SCALE)] ? $::env(CAPTURE_IR_SCALE) : 1}]
# Every toggling net switches once in one period of this clock
set cycle_clock core_clk
if {![string is double -strict $scale] || $scale <= 0} {
    fail_now "activity scale '$scale' is not a number above 0"
}
if {![file readable $::env(CAPTURE_IR_SPEF)]} {
    fail_now "missing input $::env(CAPTURE_IR_SPEF)"
}

# Read the activity: a net and 0 or 1 on each line, after the header lines
if {![file exists $activity_file]} {
    fail_now "the activity file $activity_file is missing"
}
set toggles [dict create]
set header {}
set channel [open $activity_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string index $line 0] eq "#"} {
        lappend header $line
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || [lindex $fields 1] ni {0 1}} {
        fail_now "line $number of $activity_file does not parse: '$line'"
    }
    lassign $fields name bit
    if {[dict exists $toggles $name]} {
        fail_now "line $number of $activity_file lists net $name again"
    }
    dict set toggles $name $bit
}
close $channel
if {[dict size $toggles] == 0} {
    fail_now "the activity file $activity_file lists no nets"
}
set toggling_count [llength [lsearch -all [dict values $toggles] 1]]
puts "capture ir: $activity_file lists [dict size $toggles] nets, $toggling_count toggling"
foreach line $header {
    puts "capture ir: activity header $line"
}

# Take the mode and the corner from the sign-off configuration
set mode ""
foreach entry [setting mode] {
    if {[dict get $entry name] eq $mode_name} {
        set mode $entry
    }
}
if {$mode eq ""} {
    fail_now "$config_file has no mode $mode_name"
}
set mode_vars [expr {[dict exists $mode vars] ? [dict get $mode vars] : {}}]
set corner $::env(CAPTURE_IR_CORNER)
if {[dict exists $config power corner] && [dict get $config power corner] ne $corner} {
    fail_now "$config_file takes power at [dict get $config power corner], and the libraries given are $corner"
}
puts "capture ir: $cycle cycle of $configuration in mode $mode_name\
    ([join [concat [dict get $mode sdc] [lmap {name value} $mode_vars { string cat $name = $value }]] {, }]) at the $corner corner"

# Read the testbench workload's power from the configuration's own sign-off
if {![file readable $workload_file]} {
    fail_now "the sign-off report $workload_file is missing, so the workload's power is unknown"
}
set channel [open $workload_file]
set workload_report [json::json2dict [read $channel]]
close $channel
if {![dict exists $workload_report figures power_mw]} {
    fail_now "$workload_file gives no power_mw"
}
set workload_mw [dict get $workload_report figures power_mw]

# Copy the macro Liberty files without their clock-to-output arcs. The timer
# never carries a set activity past such an arc of a cell without a
# sequential group, so the read data pins and their loads would keep none.
# Without the arc each read data pin starts an activity of its own. The
# session times nothing, so no delay is lost.
file mkdir $out_dir/liberty
set macro_libs {}
foreach lib $::env(CAPTURE_IR_MACRO_LIBS) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set kept {}
    set removed 0
    set position 0
    while {[regexp -indices -start $position {timing\s*\(\s*\)\s*\{} $text group]} {
        set depth 0
        for {set end [lindex $group 1]} {$end < [string length $text]} {incr end} {
            set character [string index $text $end]
            if {$character eq "\{"} {
                incr depth
            } elseif {$character eq "\}" && [incr depth -1] == 0} {
                break
            }
        }
        set body [string range $text [lindex $group 0] $end]
        if {[regexp {timing_type\s*:\s*"?(rising_edge|falling_edge)"?\s*;} $body]} {
            append kept [string range $text $position [expr {[lindex $group 0] - 1}]]
            incr removed
        } else {
            append kept [string range $text $position $end]
        }
        set position [expr {$end + 1}]
    }
    append kept [string range $text $position end]
    set copy $out_dir/liberty/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $kept
    close $channel
    lappend macro_libs $copy
    puts "capture ir: $copy without its $removed clock-to-output arcs"
}

# Read the final layout, its parasitics and the corner's libraries
foreach lef $::env(CAPTURE_IR_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(CAPTURE_IR_LIBS) $macro_libs] {
    read_liberty $lib
}
read_def $::env(CAPTURE_IR_DEF)
read_spef $::env(CAPTURE_IR_SPEF)
set block [ord::get_db_block]
progress "read $::env(CAPTURE_IR_DEF) and its parasitics"

# Check that the parasitics cover every driver with a load
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
set loaded {}
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count] && $count > 0} {
        fail_now "$count drivers have parasitics only in part"
    }
    if {$line eq "" || [string match "Found *" $line]} {
        continue
    }
    incr bare
    set net [[get_pins $line] net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
        lappend loaded $line
    }
}
if {[llength $loaded]} {
    fail_now "[llength $loaded] drivers with loads have no parasitics, such as [join [lrange $loaded 0 4] {, }]"
}
puts "capture ir: parasitics on every loaded driver, $bare drivers without a load have none"

# Read the mode's constraints with the grade's variables
dict for {name value} $mode_vars {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
foreach file [dict get $mode sdc] {
    read_sdc $file
}
foreach clock [all_clocks] {
    puts [format "capture ir: clock %s period %g ps" [get_full_name $clock] [get_property $clock period]]
}
progress "read the constraints"

# Find the clock network, as the timer sees it from the mode's clocks, and
# give each clock net its fastest clock. A clock's source port names its net.
proc shorter_period {a b} {
    expr {[get_property $a period] < [get_property $b period] ? -1 : 1}
}
set clock_nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        set clock [lindex [lsort -command shorter_period [get_property $pin clocks]] 0]
        dict set clock_nets [string map {\\ {}} [get_full_name [$pin net]]] [get_full_name $clock]
    }
}
foreach clock [lsort -decreasing -command shorter_period [all_clocks]] {
    foreach source [get_property $clock sources] {
        dict set clock_nets [get_full_name $source] [get_full_name $clock]
    }
}

# Name every signal net of the design as the netlist does, without escapes
set design_nets [dict create]
set doubled {}
set undriven 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $design_nets $name]} {
        lappend doubled $name
    }
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driven 1
        }
    }
    if {!$driven} {
        incr undriven
        continue
    }
    dict set design_nets $name [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
}
if {[llength $doubled]} {
    fail_now "[llength $doubled] design nets share a name once escapes are dropped, such as [lindex $doubled 0]"
}

# Match the file's nets with the design's, both ways
set unknown {}
set clock_listed 0
dict for {name bit} $toggles {
    if {![dict exists $design_nets $name]} {
        lappend unknown $name
    } elseif {[dict get $design_nets $name] eq "clock"} {
        incr clock_listed
    }
}
set missing {}
set signal_count 0
dict for {name kind} $design_nets {
    if {$kind ne "signal"} {
        continue
    }
    incr signal_count
    if {![dict exists $toggles $name]} {
        lappend missing $name
    }
}
puts "capture ir: the design has $signal_count signal nets, [dict size $clock_nets] clock nets and $undriven nets without a driver"
puts "capture ir: [expr {[dict size $toggles] - [llength $unknown]}] of the file's [dict size $toggles] nets match a design net,\
    $clock_listed of them on the clock network, which keep the clock's activity"
if {[llength $unknown] || [llength $missing]} {
    if {[llength $unknown]} {
        puts "capture ir: [llength $unknown] nets of the file are not in the design, such as [join [lrange $unknown 0 4] {, }]"
    }
    if {[llength $missing]} {
        puts "capture ir: [llength $missing] signal nets of the design are not in the file, such as [join [lrange $missing 0 4] {, }]"
    }
    fail_now "the activity file does not list exactly the design's signal nets"
}

# Annotate the cycle on every pin of each net: one transition in one period
# of the cycle's clock for a toggling net and none for a quiet one. Every
# clock net carries two transitions in each period of its own clock, because
# a gated clock counted as always enabled bounds its branch's power, where
# the timer would derive it from the enable's duty.
set clock_pins [dict create]
set toggling_pins {}
set quiet_pins {}
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $clock_nets $name]} {
        dict lappend clock_pins [dict get $clock_nets $name] $pin
    } elseif {![dict exists $toggles $name]} {
        continue
    } elseif {[dict get $toggles $name]} {
        lappend toggling_pins $pin
    } else {
        lappend quiet_pins $pin
    }
}
set toggling_ports {}
set quiet_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_nets $name] || ![dict exists $toggles $name]} {
        continue
    }
    if {[dict get $toggles $name]} {
        lappend toggling_ports $port
    } else {
        lappend quiet_ports $port
    }
}
set cycle_period [get_property [get_clocks $cycle_clock] period]
set density [expr {$scale / $cycle_period}]
foreach {option objects value} [list -pins $toggling_pins $density -pins $quiet_pins 0 \
                                     -input_ports $toggling_ports $density -input_ports $quiet_ports 0] {
    if {[llength $objects]} {
        set_power_activity $option $objects -density $value -duty 0.5
    }
}
dict for {clock pins} $clock_pins {
    set period [get_property [get_clocks $clock] period]
    set_power_activity -pins $pins -density [expr {2.0 / $period}] -duty 0.5
    puts [format "capture ir: %d clock pins of %s at two transitions in each %g ps" [llength $pins] $clock $period]
}
puts [format "capture ir: %d pins and %d ports at %g transitions and %d pins and %d ports at none in each %g ps period of %s" \
    [llength $toggling_pins] [llength $toggling_ports] $scale [llength $quiet_pins] [llength $quiet_ports] $cycle_period $cycle_clock]
progress "annotated the cycle"

# Check the activity that the power is computed with on every connected pin
# and input port. A signal pin must carry the activity set here, or be held
# constant by the mode. A clock pin carries it too, or else its clock's own,
# where the timer does not pass a set activity down an ungated branch.
set origins [dict create]
set bad {}
set checked {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin net] ne "NULL"} {
        lappend checked [list $pin [get_full_name [$pin net]]]
    }
}
foreach port [all_inputs] {
    lappend checked [list $port [get_full_name $port]]
}
foreach entry $checked {
    lassign $entry object net_name
    set name [string map {\\ {}} $net_name]
    if {![dict exists $design_nets $name]} {
        continue
    }
    set kind [dict get $design_nets $name]
    set origin [lindex [get_property $object activity] 2]
    dict incr origins "$kind $origin"
    if {$origin ni [expr {$kind eq "clock" ? {user clock} : {user constant}}]} {
        lappend bad "[get_full_name $object] ($kind, $origin)"
    }
}
puts "capture ir: activity of the pins and ports by net kind and origin:\
    [join [lmap {key count} [lsort -stride 2 $origins] { string cat $key " " $count }] {, }]"
if {[llength $bad]} {
    fail_now "[llength $bad] pins have no activity of the cycle, such as [join [lrange $bad 0 4] {, }]"
}
progress "checked the activity of every pin"

# Report the power of the cycle by group
tee -file $out_dir/power.rpt {report_power -digits 6}
tee -quiet -variable power_text {report_power -digits 6 -format json}
set power [json::json2dict $power_text]
progress "computed the power"
proc group_mw {power group} {
    expr {1000.0 * [dict get $power $group total]}
}

# Write each instance's power, with the macros at their Liberty power, which
# the run-time copies of the kit's files hold at switching alone
set table [open $power_table.part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macro_added_mw 0.0
set macro_count [dict create]
foreach inst [get_cells * -filter "ref_name !~ FILLER*"] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set cell_name [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell_name {*}[sta::instance_power $inst [sta::cmd_scene]]] "\t"]
    if {[dict exists $macro_mw $cell_name]} {
        set macro_added_mw [expr {$macro_added_mw + [dict get $macro_mw $cell_name]}]
        dict incr macro_count $cell_name
    }
}
close $table
set cells_mw [expr {[group_mw $power Sequential] + [group_mw $power Combinational]}]
set clock_mw [group_mw $power Clock]
set macros_mw [expr {[group_mw $power Macro] + $macro_added_mw}]
set total_mw [expr {[group_mw $power Total] + $macro_added_mw}]
puts "capture ir: macros at full access: [join [lmap {name count} $macro_count { string cat $count " " $name " at " [dict get $macro_mw $name] " mW" }] {, }]"
puts [format "capture ir: %s cycle power %.2f mW: cells %.2f, clock tree %.2f, macros %.2f (estimate); workload %.2f mW" \
    $cycle $total_mw $cells_mw $clock_mw $macros_mw $workload_mw]

# Write the figures, and the report's head
set figures [open $out_dir/figures.tsv w]
puts $figures "figure\tvalue"
foreach {name value} [list cycle $cycle configuration $configuration mode $mode_name \
    activity_file $activity_file activity_scale $scale toggling_nets $toggling_count listed_nets [dict size $toggles] \
    cycle_period_ps [format %g $cycle_period] power_mw [format %.4f $total_mw] cells_mw [format %.4f $cells_mw] \
    clock_mw [format %.4f $clock_mw] macros_mw [format %.4f $macros_mw] workload_power_mw [format %.4f $workload_mw]] {
    puts $figures "$name\t$value"
}
close $figures
set report [open $out_dir/report.txt w]
puts $report "Power of the $cycle cycle, $configuration ($mode_name mode, $corner corner)"
puts $report "Activity: $activity_file, [dict size $toggles] nets, $toggling_count toggling, scaled by $scale"
foreach line $header {
    puts $report "  $line"
}
puts $report ""
puts $report [format "%-34s %10s" "group" "mW"]
foreach {label value} [list "cells (sequential, combinational)" $cells_mw "clock tree" $clock_mw \
    "macros (estimate)" $macros_mw "total (estimate)" $total_mw "testbench workload (sign-off)" $workload_mw] {
    puts $report [format "%-34s %10.2f" $label $value]
}
puts $report ""
puts $report "The macros count [join [lmap {name value} $macro_mw { string cat $value " mW per " $name }] { and }] at full\
    access, so the totals and drops that rest on them are estimates. Every gated clock counts as enabled. The figures are\
    the project's own analysis, because the sign-off's power and IR checks take the testbench's workload only, and the\
    testbench cannot load the scan chains."
close $report

# Hand the table to the grid step, which may be waiting for it
file rename $power_table.part $power_table
puts "capture ir: instance powers $power_table"
