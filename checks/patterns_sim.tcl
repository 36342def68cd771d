#!/usr/bin/env tclsh
# Scan pattern simulation of the final netlist

set usage "usage: patterns_sim.tcl -netlist NETLIST -stil STIL -chains CHAINS_TSV -out FOLDER\
 ?-model stuck-at|transition? ?-faults FAULTS_TSV? ?-runs direct,serial,faults? ?-stuck NET=0|1? ?-sample 50?\
 ?-seed 1? ?-limit SECONDS?"
set options [dict create -model stuck-at -runs direct,serial,faults -faults {} -stuck {} -sample 50 -seed 1 -limit 14400]
if {[llength $argv] % 2} {
    puts stderr $usage
    exit 2
}
foreach {name value} $argv {
    if {![dict exists $options $name] && $name ni {-netlist -stil -chains -out}} {
        puts stderr $usage
        exit 2
    }
    dict set options $name $value
}
foreach name {-netlist -stil -chains -out} {
    if {![dict exists $options $name]} {
        puts stderr $usage
        exit 2
    }
}
source [file join [file dirname [info script]] netlist_sim.tcl]
set folder [dict get $options -out]
set runs [split [dict get $options -runs] ,]
set problems {}

proc fail_now {message} {
    puts "patterns sim: $message"
    puts "patterns sim: FAIL"
    exit 1
}

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {name text} {
    file mkdir [file dirname $name]
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# Write a name as Verilog, escaped where it is no plain identifier
proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# Read the output pins of every cell and memory model
proc output_pins {} {
    global kit_models
    set outputs [dict create]
    foreach model [concat [glob $kit_models/*.v] [glob sim/fakeram*.v]] {
        set module {}
        foreach line [split [read_text $model] "\n"] {
            if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> module]} {
                regsub {_ASAP7_75t_R$} $module {} module
                dict set outputs $module {}
            } elseif {$module ne "" && [regexp {^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);} $line -> names]} {
                foreach name [split $names ,] {
                    dict lappend outputs $module [string trim $name]
                }
            }
        }
    }
    return $outputs
}

# Connect one pin of an instance to a net of its own, joined to the old net
# by an assign. Return the text, the declarations and the old net, and
# whether the pin is an output.
proc own_net {text instance pin net outputs} {
    set start [string first " [verilog_name $instance]" $text]
    if {[verilog_name $instance] eq $instance} {
        set start [string first " $instance " $text]
    }
    # The netlist escapes some names that need no escape, such as those with a $
    if {$start < 0} {
        set start [string first " \\$instance " $text]
    }
    if {$start < 0 || ![regexp {\A\s*\S+\s*\(} [string range $text $start $start+400]]} {
        fail_now "instance $instance is not in the netlist"
    }
    set end [string first ";" $text $start]
    set line_start [expr {[string last "\n" $text $start] + 1}]
    set cell [lindex [string range $text $line_start $start] 0]
    regsub {_ASAP7_75t_(L|SL|R)$} $cell {} cell
    if {![dict exists $outputs $cell]} {
        fail_now "instance $instance is a $cell, which no cell model defines"
    }
    set span [string range $text $start $end]
    regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $pin -> base bit
    if {![regexp -indices "\\.$base\\((\[^()\]*)\\)" $span -> connection]} {
        fail_now "pin $instance/$pin is not connected in the netlist"
    }
    set expression [string trim [string range $span {*}$connection]]

    # Swap the whole connection, or one element of a list of bits
    if {$bit eq ""} {
        set original $expression
        set replacement $net
    } elseif {[regexp {^\{(.*)\}$} $expression -> elements]} {
        set elements [lmap element [split $elements ,] {string trim $element}]
        set position [expr {[llength $elements] - 1 - $bit}]
        if {$position < 0} {
            fail_now "pin $instance/$pin is beyond the [llength $elements] bits of its connection"
        }
        set original [lindex $elements $position]
        lset elements $position $net
        set replacement "{[join [lmap element $elements {expr {[string match {\\*} $element] ? "$element " : $element}}] {, }]}"
    } else {
        fail_now "pin $instance/$pin is connected to '$expression', not to a list of bits"
    }
    if {[string match {\\*} $original]} {
        append original " "
    }
    set span [string replace $span {*}$connection $replacement]
    set output [expr {$base in [dict get $outputs $cell]}]
    set declarations [list " wire $net;" [expr {$output ? " assign $original = $net;" : " assign $net = $original;"}]]
    return [list [string replace $text $start $end $span] $declarations $original $output]
}

proc add_declarations {text declarations} {
    set end [string last "endmodule" $text]
    return [string replace $text $end $end+8 "[join $declarations \n]\nendmodule"]
}

# Feed the scan input of every chained flop through a multiplexer that the
# bench drives during a direct load. A force on the scan inputs would do the
# same, but it makes every flop cell forceable, which slowed the simulator
# about 80-fold on this netlist.
proc direct_inputs {text flop_list} {
    set index 0
    set flops [dict create]
    foreach name [split [string trim [read_text $flop_list]] "\n"] {
        dict set flops $name $index
        incr index
    }
    set count $index
    set current -1
    set found 0
    set output {}
    set assigns {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*\s+\\?(\S+)\s*\(} $line -> name]} {
            set current [expr {[dict exists $flops $name] ? [dict get $flops $name] : -1}]
        }
        if {$current >= 0 && [regexp -indices {\.SI\(([^()]*)\)} $line -> connection]} {
            set net [string range $line {*}$connection]
            lappend assigns " assign direct_si\[$current\] = direct_si_enable ? direct_si_value\[$current\] : $net;"
            set line [string replace $line {*}$connection "direct_si\[$current\]"]
            set current -1
            incr found
        }
        lappend output $line
    }
    if {$found != $count} {
        fail_now "[expr {$count - $found}] of the $count chained flops have no scan input in the netlist"
    }
    set first_wire [lsearch -regexp $output {^\s*wire\M}]
    if {$first_wire < 0} {
        fail_now "the netlist declares no wire"
    }
    set output [linsert $output $first_wire " wire \[[expr {$count - 1}]:0\] direct_si;" \
        " reg \[[expr {$count - 1}]:0\] direct_si_value;" " reg direct_si_enable = 1'b0;"]
    return [add_declarations [join $output "\n"] $assigns]
}

# Draw faults without replacement from a fixed seed: of class DT and DI for
# stuck-at faults, and of class DT for transition faults
proc sample_faults {fault_list count seed model} {
    set value_column [expr {$model eq "transition" ? "transition" : "stuck"}]
    set values [expr {$model eq "transition" ? {rise fall} : {0 1}}]
    set drawn [expr {$model eq "transition" ? {DT} : {DT DI}}]
    set names [list instance pin $value_column class pattern]
    if {$model eq "transition"} {
        lappend names kind
    }
    set channel [open $fault_list]
    set header [split [gets $channel] "\t"]
    foreach name $names {
        set column($name) [lsearch -exact $header $name]
        if {$column($name) < 0} {
            close $channel
            fail_now "$fault_list has no column '$name'"
        }
    }
    set candidates {}
    set rows 0
    set minus_one 0
    set line_number 1
    set kind -
    while {[gets $channel line] >= 0} {
        incr line_number
        if {$line eq ""} continue
        set fields [split $line "\t"]
        foreach name $names {
            set $name [lindex $fields $column($name)]
        }
        set value [lindex $fields $column($value_column)]
        if {[llength $fields] != [llength $header] || $value ni $values || $class ni {DT DI TI UU RE AU ND}
            || !($class eq "DT" && [regexp {^[1-9][0-9]*$} $pattern] || $class eq "DI" && $pattern eq "0"
                 || $class ni {DT DI} && $pattern in {- -1})} {
            close $channel
            fail_now "line $line_number of $fault_list does not parse: $line"
        }
        incr rows
        if {$pattern eq "-1"} {
            incr minus_one
        }
        if {$class in $drawn} {
            lappend candidates [list $instance $pin $value $class $pattern $kind]
        }
    }
    close $channel
    puts "patterns sim: $rows faults in $fault_list, [llength $candidates] of them [join $drawn { or }]"
    if {$minus_one} {
        puts "patterns sim: $minus_one undetected faults give the pattern -1 where '-' is due"
    }

    expr {srand($seed)}
    set total [llength $candidates]
    set count [expr {min($count, $total)}]
    for {set index 0} {$index < $count} {incr index} {
        set other [expr {$index + int(rand() * ($total - $index))}]
        set chosen [lindex $candidates $other]
        lset candidates $other [lindex $candidates $index]
        lset candidates $index $chosen
    }
    return [lrange $candidates 0 [expr {$count - 1}]]
}

# Give each fault pin a net of its own and return the net to force: the
# pin's own net for an input, so that the other loads of its old net are
# untouched, and the old net for an output. Every forced net is then driven
# by an assign, because a force on a net that a cell drives slowed the
# simulator about 7-fold.
proc isolate_pins {text faults} {
    set outputs [output_pins]
    set targets [dict create]
    set declarations {}
    foreach fault $faults {
        lassign $fault instance pin
        if {[dict exists $targets "$instance $pin"]} {
            continue
        }
        set net fault_net_[dict size $targets]
        lassign [own_net $text $instance $pin $net $outputs] text added original output
        lappend declarations {*}$added
        dict set targets "$instance $pin" [expr {$output ? $original : $net}]
    }
    return [list [add_declarations $text $declarations] $targets]
}

# Drive a net through an assign from the cell output that drives it, so that
# it can be forced cheaply, and return the text
proc assign_driven {text net} {
    set outputs [output_pins]
    set pattern "\\.(\[A-Za-z0-9_\]+)\\(\\s*[string map {[ \\[ ] \\]} $net]\\s*\\)"
    foreach {match pin_range} [regexp -all -indices -inline $pattern $text] {
        set pin [string range $text {*}$pin_range]
        set statement [expr {[string last ";" $text [lindex $match 0]] + 1}]
        if {![regexp {\A\s*(\S+)\s+\\?(\S+)\s*\(} [string range $text $statement $statement+400] -> cell instance]} {
            continue
        }
        regsub {_ASAP7_75t_(L|SL|R)$} $cell {} cell
        if {[dict exists $outputs $cell] && $pin in [dict get $outputs $cell]} {
            lassign [own_net $text $instance $pin stuck_driver $outputs] text declarations
            puts "patterns sim: $net is driven by $instance/$pin, now through an assign"
            return [add_declarations $text $declarations]
        }
    }
    puts "patterns sim: no cell output drives $net, it is forced where it is"
    return $text
}

# Write the run's own include: the direct load, the faults and the stuck net.
# A stuck-at fault is forced to its value for the whole pattern. A transition
# fault is held at the value that its net has when the bench forces it, just
# before the launch edge, or for a slow-to-fall clock just after it, since a
# clock net is low before every rising edge.
proc run_include {name direct faults targets stuck_net stuck_value model} {
    set lines [list "localparam FAULTS = [llength $faults];"]
    foreach {task action} {force_fault force release_fault release} {
        lappend lines "" "task $task;" "    input integer index;" "    case (index)"
        set index 0
        foreach fault $faults {
            lassign $fault instance pin value
            set target dut.[dict get $targets "$instance $pin"]
            if {$action eq "release"} {
                lappend lines "        $index: release $target;"
            } elseif {$model eq "transition"} {
                lappend lines "        $index: begin fault_value = $target; force $target = fault_value; end"
            } else {
                lappend lines "        $index: force $target = 1'b$value;"
            }
            incr index
        }
        lappend lines "        default: ;" "    endcase" "endtask"
    }
    lappend lines "" "function \[8*200-1:0\] fault_name;" "    input integer index;" "    case (index)"
    set index 0
    foreach fault $faults {
        lassign $fault instance pin value class pattern
        set where [expr {$class eq "DI" ? "the chain test" : "pattern $pattern"}]
        set what [expr {$model eq "transition" ? "slow-to-$value" : "stuck-at-$value"}]
        lappend lines "        $index: fault_name = \"$instance/$pin $what ($class, $where)\";"
        incr index
    }
    lappend lines "        default: fault_name = \"?\";" "    endcase" "endfunction"
    lappend lines "" "function integer fault_pattern;" "    input integer index;" "    case (index)"
    set index 0
    foreach fault $faults {
        lassign $fault instance pin value class pattern
        lappend lines "        $index: fault_pattern = [expr {$class eq "DI" ? 0 : $pattern}];"
        incr index
    }
    lappend lines "        default: fault_pattern = -1;" "    endcase" "endfunction"
    lappend lines "" "function fault_initial;" "    input integer index;" "    case (index)"
    set index 0
    foreach fault $faults {
        lassign $fault instance pin value
        if {$model eq "transition"} {
            lappend lines "        $index: fault_initial = 1'b[expr {$value eq "rise" ? 0 : 1}];"
        }
        incr index
    }
    lappend lines "        default: fault_initial = 1'bx;" "    endcase" "endfunction"
    lappend lines "" "function fault_after_edge;" "    input integer index;" "    case (index)"
    set index 0
    foreach fault $faults {
        lassign $fault instance pin value class pattern kind
        if {$model eq "transition" && $value eq "fall" && [string match clock* $kind]} {
            lappend lines "        $index: fault_after_edge = 1'b1;"
        }
        incr index
    }
    lappend lines "        default: fault_after_edge = 1'b0;" "    endcase" "endfunction"
    lappend lines "" "task load_scan_inputs;" "    input enable;" "    begin"
    if {$direct} {
        lappend lines "        dut.direct_si_value = load_state;" "        dut.direct_si_enable = enable;"
    }
    lappend lines "    end" "endtask" ""
    if {$stuck_net eq ""} {
        lappend lines "localparam STUCK_NET = \"none\";" "localparam STUCK_VALUE = -1;" \
            "task force_stuck;" "    begin" "    end" "endtask"
    } else {
        lappend lines "localparam STUCK_NET = \"$stuck_net\";" "localparam STUCK_VALUE = $stuck_value;" \
            "task force_stuck;" "    force dut.[verilog_name $stuck_net] = 1'b$stuck_value;" "endtask"
    }
    write_text $name "[join $lines \n]\n"
}

# Check the inputs
foreach run $runs {
    if {$run ni {direct serial faults}} {
        fail_now "unknown run '$run', the runs are direct, serial and faults"
    }
}
set model [dict get $options -model]
if {$model ni {stuck-at transition}} {
    fail_now "unknown fault model '$model', the models are stuck-at and transition"
}
set netlist [dict get $options -netlist]
set stil [dict get $options -stil]
set chains [dict get $options -chains]
set fault_list [dict get $options -faults]
set inputs [list $netlist $stil $chains]
if {"faults" in $runs} {
    lappend inputs $fault_list
}
foreach input $inputs {
    if {$input eq "" || ![file readable $input]} {
        fail_now "missing input '$input'"
    }
}
set stuck_net {}
set stuck_value -1
if {[dict get $options -stuck] ne ""
    && ![regexp {^([A-Za-z_][A-Za-z0-9_]*(?:\[[0-9]+\])?)=([01])$} [dict get $options -stuck] -> stuck_net stuck_value]} {
    fail_now "-stuck takes NET=0 or NET=1 with a plain net name, not '[dict get $options -stuck]'"
}

# Write the vectors and the includes
set vectors [file join $folder vectors]
file mkdir $vectors
puts "patterns sim: writing the vectors of $stil into $vectors"
set channel [open "|python3 dft/stil_vectors.py --stil $stil --chains $chains --out $vectors 2>@1" r]
while {[gets $channel line] >= 0} {
    puts $line
}
if {[catch {close $channel}]} {
    fail_now "no vectors from $stil and $chains"
}
if {![regexp {localparam TRANSITION = ([01]);} [read_text [file join $vectors patterns_sim_sizes.vh]] -> transition]} {
    fail_now "the vectors of $stil give no fault model"
}
if {$transition != ($model eq "transition")} {
    fail_now "$stil holds [expr {$transition ? "transition" : "stuck-at"}] patterns, -model gives $model"
}

# Run each simulation under a wall-time bound, since a zero-delay loop in a
# netlist never lets time advance
set simulator [list timeout [dict get $options -limit] {*}$simulator]
set verdicts {}
foreach run $runs {
    set run_folder [file join $folder $run]
    file mkdir $run_folder
    set run_netlist $netlist
    set text {}
    set faults {}
    set targets [dict create]

    # Copy the netlist where the run needs a direct load, fault pins or the stuck net
    if {$run ne "serial"} {
        set text [direct_inputs [read_text $netlist] [file join $vectors flops.txt]]
    }
    if {$run eq "faults"} {
        set faults [sample_faults $fault_list [dict get $options -sample] [dict get $options -seed] $model]
        lassign [isolate_pins $text $faults] text targets
        puts "patterns sim: [llength $faults] faults drawn with seed [dict get $options -seed],\
 [dict size $targets] pins given a net of their own"
    }
    if {$run eq "serial" && $stuck_net ne ""} {
        set text [assign_driven [read_text $netlist] $stuck_net]
    }
    if {$text ne ""} {
        set run_netlist [file join $run_folder [file rootname [file tail $netlist]]_$run.v]
        write_text $run_netlist $text
        puts "patterns sim: wrote $run_netlist"
    }
    run_include [file join $run_folder patterns_sim_run.vh] [expr {$run ne "serial"}] $faults $targets \
        [expr {$run eq "serial" ? $stuck_net : ""}] $stuck_value $model

    # Write the file list with both include folders
    if {[catch {write_file_list $run_folder $run_netlist checks/patterns_sim_tb.v} list]} {
        fail_now $list
    }
    set channel [open $list a]
    puts $channel "+incdir+$vectors"
    puts $channel "+incdir+$run_folder"
    close $channel

    set arguments [list +run=$run +counts=[file join $run_folder counts.tsv]]
    if {$run eq "serial" && $stuck_net ne ""} {
        lappend arguments +stuck
    }
    set log [file join $run_folder patterns_sim_$run.log]
    puts "patterns sim: simulating the $run run on $run_netlist, at most [dict get $options -limit] s"
    set start [clock seconds]
    set status [simulate $list patterns_sim_tb $log {*}$arguments]
    set seconds [expr {[clock seconds] - $start}]
    puts "patterns sim: $run run ended with exit $status after $seconds s"

    # Judge the verdict, the simulator's own errors and its exit
    set lines [log_lines $log]
    set passed [lsearch -all -inline $lines "patterns_sim $run: PASS*"]
    set failed [lsearch -all -inline $lines "patterns_sim*: FAIL*"]
    set errors [lsearch -all -inline -regexp $lines {(?i)\m(error|fatal)\M}]
    set errors [lsearch -all -inline -not -glob $errors "patterns_sim*"]
    if {$status == 124} {
        lappend problems "the $run run timed out after [dict get $options -limit] s"
    } elseif {$status != 0} {
        lappend problems "the $run run ended with exit $status"
    }
    foreach line [lrange $errors 0 4] {
        lappend problems "the $run run reported: $line"
    }
    set verdict [expr {[llength $failed] ? [lindex $failed 0] : [llength $passed] == 1 ? "" : "no verdict"}]
    if {$verdict ne ""} {
        lappend problems "the $run run gave $verdict"
    }
    lappend verdicts "$run [expr {$verdict eq "" && $status == 0 ? "passed" : "failed"}] in $seconds s"
}

foreach problem $problems {
    puts "patterns sim: $problem"
}
if {![llength $problems]} {
    puts "patterns sim: PASS ([join $verdicts {, }], $stil)"
    exit 0
}
puts "patterns sim: FAIL ([join $verdicts {, }], logs in $folder)"
exit 1
