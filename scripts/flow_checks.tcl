# Flow checks after global placement

set stage $env(STAGE)
set input_db $env(BUILD)/$stage/$env(DESIGN).odb
source flow/load.tcl
set failures 0

# Find endpoints and ports without constraints
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $env(BUILD)/$stage/check_setup.rpt
set report [open $env(BUILD)/$stage/check_setup.rpt r]
set text [read $report]
close $report

# Count a listed pin or port as constrained when a delay exception times a
# path through it, as for the reset into its synchronizer.
set warning ""
foreach line [split $text \n] {
    if {[string match Warning* $line]} {
        set warning $line
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $warning eq ""} {
        continue
    }
    set objects [get_ports -quiet $name]
    if {![llength $objects]} {
        set objects [get_pins -quiet $name]
    }
    set timed 0
    if {[llength $objects]} {
        foreach path_end [concat [find_timing_paths -through $objects -path_delay max] [find_timing_paths -to $objects -path_delay max]] {
            if {[get_property $path_end slack] < 1e20} {
                set timed 1
            }
        }
    }
    if {!$timed} {
        puts "FAIL constraints: $name ($warning)"
        incr failures
    } else {
        puts "flow_checks: $name is timed by an exception"
    }
}

# Find constraints that match nothing, in the stage's own log
set log_file $env(BUILD)/$stage/$stage.log
if {![file exists $log_file]} {
    error "flow_checks: no log $log_file"
}
set log [open $log_file r]
set sdc_warnings 0
foreach line [split [read $log] \n] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|does nothing)} $line]} {
        puts "FAIL sdc: $line"
        incr sdc_warnings
    }
}
close $log
incr failures $sdc_warnings

# Check that the macros are placed, fixed, on the grid, inside the core and apart
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro $name: placement status [$inst getPlacementStatus]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name: outside the core"
        incr failures
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        puts "FAIL macro $name: off the placement grid"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macro $name: overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 12} {
    puts "FAIL macros: [llength $macros] found, 12 expected"
    incr failures
}

# Check that every supply pin is on its net and each grid is connected.
# Cells are not yet on their rows, so the grid is checked as at the floorplan.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {$open_pins < 20} {
                puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
            }
            incr open_pins
        }
    }
}
incr failures $open_pins
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -dont_require_terminals -floorplanning} message]} {
        puts "FAIL supply: $net_name grid: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "flow_checks: $failures failures"
    exit 1
}
puts "flow_checks: constraints, macros and supplies pass"
