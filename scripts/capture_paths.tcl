# Capture paths in the shift mode

set def_file $::env(CAPTURE_DEF)
set spef_file $::env(CAPTURE_SPEF)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/shift.sdc"}]
set out_dir $::env(CAPTURE_OUT)

proc fail_now {message} {
    puts "capture paths: $message"
    puts "capture paths: FAIL"
    exit 1
}
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail_now "missing input $file"
    }
}

# Read the layout, the corner's libraries and the extracted parasitics
suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
puts "capture paths: reading $def_file and $spef_file at $corner"
read_def $def_file
if {[catch {read_spef $spef_file} message]} {
    fail_now "$spef_file does not read: $message"
}
set ::clock_tree_built 1
puts "capture paths: constraints $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    fail_now "$sdc_file does not read: $message"
}

# Name an endpoint by its cell kind and pin
proc end_class {pin} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set cell [get_property [$pin instance] ref_name]
    regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} name
    if {[string match {*reset_sync*} [get_full_name [$pin instance]]]} {
        return "synchronizer $name"
    }
    switch -glob $cell {
        fakeram* { return "macro $name" }
        ICG* { return "clock gate $name" }
        SDF* - DFF* { return "register $name" }
        default { return "$cell $name" }
    }
}

file mkdir $out_dir
set report_file [file join $out_dir $corner.rpt]
set report [open $report_file w]
set failures {}

# Time each group from its port
foreach {group port} {scan_enable scan_en bypassed_reset core_rst_n} {
    set from [get_ports $port]

    # Take every endpoint in the port's netlist fanout, through constants too
    set ends [get_fanout -from $from -endpoints_only -flat -trace_arcs all]
    if {![llength $ends]} {
        lappend failures "$group: $port has no endpoint in its fanout"
        continue
    }
    set classes [dict create]
    foreach pin $ends {
        dict incr classes [end_class $pin]
    }
    set counts [lsort -integer -decreasing -index 0 [lmap {class count} $classes { list $count $class }]]
    puts "capture paths: $corner $group reaches [llength $ends] endpoints: [join [lmap entry $counts { join $entry }] {, }]"

    foreach {side check} {max setup min hold} {
        # Find the timed endpoints and the ones that no path reaches
        set paths [find_timing_paths -from $from -to $ends -path_delay $side \
            -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        set timed [dict create]
        set class_worst [dict create]
        foreach path $paths {
            set pin [get_property $path endpoint]
            dict set timed [get_full_name $pin] 1
            set class [end_class $pin]
            if {![dict exists $class_worst $class]} {
                dict set class_worst $class [format %+.1f [get_property $path slack]]
            }
        }
        if {[llength $paths]} {
            set worst [lindex $paths 0]
            set slack [get_property $worst slack]
            set worst_end [get_full_name [get_property $worst endpoint]]
        }
        set untimed {}
        foreach pin $ends {
            if {![dict exists $timed [get_full_name $pin]]} {
                lappend untimed [get_full_name $pin]
            }
        }
        if {![dict size $timed]} {
            lappend failures "$group: no $check path from $port reaches an endpoint"
        }
        if {[llength $untimed]} {
            lappend failures "$group: [llength $untimed] endpoints without a $check path from $port, first [lindex $untimed 0]"
        }

        # Write the worst path of each clock and check that the report holds them.
        # The report searches again and frees the paths found above, so their
        # figures are taken first.
        with_output_to_variable text [list report_checks -from $from -to $ends -path_delay $side \
            -digits 1 -fields {fanout cap slew}]
        puts $report "== $group $check $corner"
        puts $report $text
        if {![llength $paths] || ![regexp {slack \((MET|VIOLATED)\)} $text]} {
            lappend failures "$group: the $check report from $port holds no path"
            continue
        }
        if {$slack < 0} {
            lappend failures "$group: $check slack $slack ps"
        }
        puts [format "capture paths: %s %s %s %+.1f ps at %s, %d endpoints timed, %d untimed" \
            $corner $group $check $slack $worst_end [dict size $timed] [llength $untimed]]
        puts "capture paths: $corner $group $check worst by endpoint: [join [lmap {class value} $class_worst { string cat $class " " $value " ps" }] {, }]"
    }
}
close $report

# Check that every section made it into the report
set channel [open $report_file]
set sections [regexp -all -line {^== \S+ (setup|hold) } [read $channel]]
close $channel
if {$sections != 4} {
    lappend failures "$report_file holds $sections of 4 sections"
}

puts "capture paths: report $report_file"
if {[llength $failures]} {
    foreach failure $failures {
        puts "capture paths: $failure"
    }
    puts "capture paths: FAIL"
    exit 1
}
puts "capture paths: PASS"
