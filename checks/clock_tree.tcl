# Clock tree insertion delay, skew and clock-path slew

set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set table_file $::env(CLOCK_TABLE)
set clocks {core_clk fab_clk}

proc fail_now {message} {
    puts "clock tree: $message"
    puts "clock tree: FAIL"
    exit 1
}
foreach file [list $def_file $spef_file constraints/$mode.sdc] {
    if {![file readable $file]} {
        fail_now "missing input $file"
    }
}

# Find a clock-path slew limit in the constraints
set slew_limit ""
foreach file [glob constraints/*] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_max_transition\s+(\S+)\s.*-clock_path} $line -> value]} {
            set slew_limit $value
            puts "clock tree: clock-path slew limit $value ps in $file"
        }
    }
    close $channel
}
if {$slew_limit eq ""} {
    puts "clock tree: the constraints set no clock-path slew limit (set_max_transition -clock_path)"
}

# Read the layout, the corner's libraries and the extracted parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
puts "clock tree: reading $def_file and $spef_file at $corner"
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef_file

# Measure delays without the on-chip variation derates
unset_timing_derate
report_wns > /dev/null

# Follow each clock from its port through buffers, inverters and clock gates
set block [ord::get_db_block]
set tree_pins {}
set sinks [dict create]
foreach clock $clocks {
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    dict set sinks $clock {register {} macro {}}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [$inst getMaster]
            set pin_name "[$inst getName]/[[$term getMTerm] getName]"
            lappend tree_pins $pin_name
            if {[$term isOutputSignal]} continue
            if {[$master isBlock]} {
                dict with sinks $clock { lappend macro $pin_name }
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
                dict with sinks $clock { lappend register $pin_name }
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
                    }
                }
            }
        }
    }
}

# Read each sink's clock arrival and summarize it by clock and kind
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "corner\tmode\tclock\tsinks\tcount\tmin_ps\tmean_ps\tmax_ps\tskew_ps"
set failed 0
foreach clock $clocks {
    foreach kind {register macro} {
        set values {}
        set missing {}
        foreach name [dict get $sinks $clock $kind] {
            set pin [get_pins $name]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || ![string is double -strict $arrival]} {
                lappend missing $name
            } else {
                lappend values $arrival
            }
        }
        if {[llength $missing]} {
            puts "clock tree: $clock reaches [llength $missing] $kind clock pins with no arrival, such as [lrange $missing 0 2]"
            incr failed
        }
        if {![llength $values]} {
            if {$kind eq "register"} {
                puts "clock tree: $clock has no register sinks"
                incr failed
            }
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set row [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $corner $mode $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
        puts $table $row
        puts "clock tree: [string map {\t { }} $row]"
    }
}
close $table

# Hold every clock-tree pin to the clock-path slew limit
if {$slew_limit ne ""} {
    set over {}
    foreach name [lsort -unique $tree_pins] {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew ne "" && $slew > $slew_limit} {
            lappend over "$name [format %.1f $slew] ps"
        }
    }
    puts "clock tree: [llength $over] of [llength [lsort -unique $tree_pins]] clock-tree pins over $slew_limit ps at $corner in $mode [lrange $over 0 4]"
    if {[llength $over]} {
        incr failed
    }
}

if {$failed} {
    puts "clock tree: FAIL at $corner in $mode"
    exit 1
}
puts "clock tree: PASS at $corner in $mode"
exit 0
