# Read-back of one hand-off view

set view_file $env(VIEW_FILE)
set view [file tail $view_file]
set top $env(DESIGN)

proc fail_view {message} {
    global view
    puts "views: $view FAIL $message"
    exit 1
}

proc pass_view {message} {
    global view
    puts "views: $view read, $message"
    exit 0
}

# Run a command and return what the timer printed meanwhile, so that its
# warnings can be counted
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        if {[regexp -line {^\[ERROR [A-Z]+-[0-9]+\] (.*)$} $output -> error_text]} {
            set message $error_text
        }
        fail_view "[lindex [split [string trim $message] \n] 0]"
    }
    return $output
}

proc warning_count {output} {
    return [llength [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $output]]
}

# Read the kit and macro views, then the netlist
proc link_netlist {netlist corner} {
    global env top
    if {![file readable $netlist]} {
        fail_view "netlist $netlist missing"
    }
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
        read_lef $lef
    }
    # Drop the kit libraries' own warnings, which are not the view's
    sta::redirect_string_begin
    foreach lib [concat $env(CELL_LIBS_$corner) $env(MACRO_LIBS)] {
        read_liberty $lib
    }
    sta::redirect_string_end
    captured [list read_verilog $netlist]
    captured [list link_design $top]
}

if {![file readable $view_file] || [file size $view_file] == 0} {
    fail_view "missing or empty"
}
set netlist [file join [file dirname $view_file] $top.v]

switch -glob -- $view {
    *.lib {
        # Read the timing model alone
        set library [file rootname $view]
        set output [captured [list read_liberty $view_file]]
        set cell [get_lib_cells -quiet $library/$top]
        if {$cell eq ""} {
            fail_view "no cell $library/$top"
        }

        # Count the bit pins and the arcs by role
        set bits 0
        foreach pin [get_lib_pins $library/$top/*] {
            if {![$pin is_bus]} {
                incr bits
            }
        }
        set roles [dict create]
        set examples {}
        foreach arc_set [$cell timing_arc_sets] {
            set role [$arc_set role]
            dict incr roles $role
            # A clock tree path has no from pin
            set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
            set to [[$arc_set to] name]
            if {$role eq "max clock tree path"} {
                lappend examples "$to $role"
            } elseif {$to in {{fab_in_data[0]} {fab_out_data[0]} {status_tdata[0]} {eg_valid[0]}}} {
                lappend examples "$from -> $to $role"
            }
        }
        foreach example [lsort -unique $examples] {
            puts "read_views: arc $example"
        }
        foreach role {setup hold {Reg Clk to Q} {max clock tree path}} {
            if {![dict exists $roles $role]} {
                fail_view "no $role arc"
            }
        }
        set clock_tree [dict get $roles {max clock tree path}]
        if {$clock_tree != 2} {
            fail_view "$clock_tree clock tree paths, expected one for each clock"
        }
        pass_view "$bits pins, [dict get $roles setup] setup, [dict get $roles hold] hold,\
            [dict get $roles {Reg Clk to Q}] clock-to-output arcs, clock tree paths of both clocks,\
            [warning_count $output] warnings"
    }

    *.lef {
        # Read the abstract over the technology
        read_lef $env(TECH_LEF)
        captured [list read_lef $view_file]
        set master ""
        foreach lib [[ord::get_db] getLibs] {
            set found [$lib findMaster $top]
            if {$found ne "NULL"} {
                set master $found
            }
        }
        if {$master eq ""} {
            fail_view "no macro $top"
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]

        # Count the signal pins and the supply shapes on M9
        set signals 0
        set supply {}
        foreach term [$master getMTerms] {
            set type [$term getSigType]
            if {$type ni {POWER GROUND}} {
                incr signals
                continue
            }
            set m9_shapes 0
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                        incr m9_shapes
                    }
                }
            }
            if {$m9_shapes == 0} {
                fail_view "supply pin [$term getName] has no M9 shape"
            }
            lappend supply "[$term getName] $m9_shapes"
        }
        if {[llength $supply] < 2} {
            fail_view "[llength $supply] supply pins"
        }

        # List the obstructed routing layers
        set layers {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend layers [$layer getName]
            }
        }
        set layers [lsort -unique -dictionary $layers]
        if {![llength $layers]} {
            fail_view "no routing obstruction"
        }
        pass_view "[format %.2f $width] x [format %.2f $height] um, $signals signal pins,\
            M9 supply shapes [join $supply {, }], obstructions on [join $layers { }]"
    }

    *.v {
        # Link the netlist and look for physical-only cells
        link_netlist $view_file SS
        set cells [get_cells *]
        set physical {}
        set macros 0
        foreach cell $cells {
            set master [get_property $cell ref_name]
            if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
                lappend physical [get_name $cell]
            }
            if {[string match fakeram* $master]} {
                incr macros
            }
        }
        if {[llength $physical]} {
            fail_view "[llength $physical] fill or tap cells, such as [lindex $physical 0]"
        }
        if {[llength $cells] == 0} {
            fail_view "no instances"
        }
        pass_view "[llength $cells] instances with $macros macros, no fill or tap cells,\
            [llength [get_ports *]] ports"
    }

    *.spef {
        # Annotate the linked netlist at the corner of the file
        regexp {_([A-Z]+)\.spef$} $view -> corner
        link_netlist $netlist $corner
        set output [captured [list read_spef $view_file]]
        set report [captured {report_parasitic_annotation -report_unannotated}]
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $report \
                -> unannotated unannotated_pins partial partial_pins]} {
            fail_view "no annotation report"
        }

        # A driver whose net has no load has no wire to annotate. The spare
        # cells' outputs are open by design and are counted apart.
        set unloaded {}
        set spares 0
        set missing {}
        foreach name [regexp -all -inline {\S+} $unannotated_pins] {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
            set load_ports [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
            if {[llength $loads] + [llength $load_ports] > 0} {
                lappend missing $name
            } elseif {[string match spare_* $name]} {
                incr spares
            } else {
                lappend unloaded $name
            }
        }
        foreach name $unloaded {
            puts "read_views: $name drives no load"
        }
        puts "read_views: $spares spare cell outputs drive no load"
        if {[llength $missing] || $partial > 0} {
            fail_view "[llength $missing] unannotated and $partial partially annotated drivers at $corner,\
                such as [lindex [concat $missing [regexp -all -inline {\S+} $partial_pins]] 0]"
        }
        pass_view "annotated at $corner, 0 unannotated and 0 partially annotated drivers\
            ([llength $unloaded] without load and $spares spare outputs left out), [warning_count $output] warnings"
    }

    *.sdc {
        # Refuse a file that reads other files
        set channel [open $view_file]
        set text [read $channel]
        close $channel
        set outside [regexp -all -inline -line {^\s*(source|read_\w+|package)\M.*$} $text]
        lappend outside {*}[regexp -all -inline {/opt/\S*} $text]
        if {[llength $outside]} {
            fail_view "reads another file: [lindex $outside 0]"
        }

        # Read the constraints alone on the linked netlist
        link_netlist $netlist SS
        set output [captured [list read_sdc $view_file]]
        set warnings [warning_count $output]
        if {$warnings > 0} {
            fail_view "$warnings warnings while reading"
        }
        set clocks {}
        foreach clock [all_clocks] {
            lappend clocks [get_name $clock]
        }
        set clocks [lsort $clocks]
        if {$clocks ne {core_clk fab_clk}} {
            fail_view "clocks [join $clocks { }], expected core_clk and fab_clk"
        }

        # Every output and every input but the clocks and the reset needs a delay
        set delayed [dict create]
        foreach {line command port} [regexp -all -inline -line {^(set_input_delay|set_output_delay)\M.*\[get_ports \{([^\}]+)\}\]$} $text] {
            foreach name $port {
                dict set delayed $name 1
            }
        }
        set missing {}
        foreach port [get_ports *] {
            set port [get_name $port]
            if {$port ni {core_clk fab_clk core_rst_n} && ![dict exists $delayed $port]} {
                lappend missing $port
            }
        }
        if {[llength $missing]} {
            fail_view "[llength $missing] ports without a delay, such as [lindex $missing 0]"
        }
        set cases [llength [regexp -all -inline -line {^set_case_analysis\M.*$} $text]]
        pass_view "clocks core_clk fab_clk, [dict size $delayed] ports with delays, $cases case values,\
            no other file read, 0 warnings"
    }

    default {
        fail_view "unknown kind of view"
    }
}
