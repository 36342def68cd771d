#!/usr/bin/env tclsh
# Four-state workload check of a netlist

package require json
lassign $argv netlist folder
if {$netlist eq "" || $folder eq ""} {
    puts stderr "usage: four_state_workload.tcl NETLIST FOLDER"
    exit 2
}
source [file join [file dirname [info script]] netlist_sim.tcl]

proc fail {message} {
    puts "four state workload: FAIL ($message)"
    exit 1
}

proc read_text {name} {
    if {![file readable $name]} {
        fail "missing input $name"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Take the bench, its workload run, the core clock and the macro models from
# the design description: DESIGN_FILE, or design.json
set design_file [expr {[info exists env(DESIGN_FILE)] ? $env(DESIGN_FILE) : "design.json"}]
set design [json::json2dict [read_text $design_file]]
set bench [dict get $design bench]
set run [lsearch -inline [dict get $bench plusargs] {+test=workload}]
if {$run eq ""} {
    fail "$design_file has no +test=workload run"
}
set core_period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set macro_models [dict get $design macros]

# Take the width of each lane input register from the lane's RTL in the
# design description
set lane_file [lsearch -inline [dict get $design files] *sncp_lane.v]
if {$lane_file eq ""} {
    fail "$design_file lists no sncp_lane.v"
}
set lane_fields {}
foreach {- width field} [regexp -all -inline {reg\s+\[(\d+):0\]\s+input_(\w+);} [read_text $lane_file]] {
    lappend lane_fields $field [expr {$width + 1}]
}
if {![llength $lane_fields]} {
    fail "no lane input registers in $lane_file"
}
set lane_bits [tcl::mathop::+ {*}[dict values $lane_fields]]
set lane_fields [linsert $lane_fields 0 valid 1]

puts "four state workload: reading $netlist"
set text [read_text $netlist]

# Return the output pin of the flop instance that starts at an index
proc flop_output {text at} {
    set statement [string range $text $at [string first ";" $text $at]]
    foreach pin {QN Q} {
        if {[regexp "\\.$pin\\(" $statement]} {
            return $pin
        }
    }
    return ""
}

# Find every copy of each lane input flop, by its RTL register name
set copies [dict create]
set lanes {}
set pattern {^\s*\S+\s+(\\u_selector\.g_lane\[(\d+)\]\.u_lane\.input_([a-z]+)(?:\[(\d+)\])?\$\S*)\s}
foreach {- name_span lane_span field_span bit_span} [regexp -all -line -indices -inline $pattern $text] {
    set name [string range $text {*}$name_span]
    set lane [string range $text {*}$lane_span]
    set field [string range $text {*}$field_span]
    set bit [expr {[lindex $bit_span 0] < 0 ? 0 : [string range $text {*}$bit_span]}]
    set pin [flop_output $text [lindex $name_span 0]]
    if {$pin eq ""} {
        fail "$name has no Q or QN pin"
    }
    if {[lsearch -exact $lanes $lane] < 0} {
        lappend lanes $lane
    }
    dict lappend copies "$lane $field $bit" "[expr {$pin eq "QN" ? "~" : ""}]bench.dut.$name .$pin"
}
set lanes [lsort -integer $lanes]
if {![llength $lanes] || [lindex $lanes end] != [llength $lanes] - 1} {
    fail "lane input flops found for lanes {$lanes} only"
}

# Write one probe a bit at the register's polarity. A duplicated flop reads X when any copy is X.
set probe_lines {}
set name_lines {}
set missing {}
foreach lane $lanes {
    set index [expr {$lane * $lane_bits}]
    foreach {field width} $lane_fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            set register "u_selector.g_lane\[$lane\].u_lane.input_$field"
            if {$field ne "valid"} {
                append register "\[$bit\]"
            }
            if {![dict exists $copies "$lane $field $bit"]} {
                lappend missing $register
                continue
            }
            set references [dict get $copies "$lane $field $bit"]
            set reference [lindex $references 0]
            if {[llength $references] > 1} {
                set reference "(^{[join $references ", "]} === 1'bx) ? 1'bx : $reference"
            }
            if {$field eq "valid"} {
                lappend probe_lines "assign lane_valid\[$lane\] = $reference;"
                continue
            }
            lappend probe_lines "assign lane_inputs\[$index\] = $reference;"
            lappend name_lines "        $index: lane_input_name = \"$register\";"
            incr index
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] lane input flops missing from the netlist, first [lindex $missing 0]"
}

# Find the macros and their chip enables
set macros {}
foreach model $macro_models {
    foreach {- name} [regexp -all -inline -line "^\\s*$model\\s+(\\S+)" $text] {
        lappend macros $name
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 12} {
    fail "expected 12 macros of [join $macro_models {, }], found [llength $macros]"
}
set macro_lines {}
set index 0
foreach macro $macros {
    set reference [expr {[string match {\\*} $macro] ? "$macro " : $macro}]
    lappend probe_lines "assign macro_enable\[$index\] = bench.dut.$reference.ce_in;"
    lappend macro_lines "        $index: macro_name = \"[string trimleft $macro \\] ce_in\";"
    incr index
}
unset text
puts "four state workload: [llength $lanes] lanes of $lane_bits input bits, [llength $macros] macro enables, 16 egress ports"

# Write the probes that the monitor includes
file mkdir $folder
set channel [open [file join $folder four_state_workload_probes.vh] w]
puts $channel "localparam LANES = [llength $lanes];"
puts $channel "localparam LANE_BITS = $lane_bits;"
puts $channel "localparam MACROS = [llength $macros];"
puts $channel "wire \[LANES-1:0\] lane_valid;"
puts $channel "wire \[LANES*LANE_BITS-1:0\] lane_inputs;"
puts $channel "wire \[MACROS-1:0\] macro_enable;"
puts $channel [join $probe_lines "\n"]
puts $channel ""
puts $channel "function \[8*64-1:0\] lane_input_name;"
puts $channel "    input integer index;"
puts $channel "    case (index)"
puts $channel [join $name_lines "\n"]
puts $channel "        default: lane_input_name = \"?\";"
puts $channel "    endcase"
puts $channel "endfunction"
puts $channel ""
puts $channel "function \[8*64-1:0\] macro_name;"
puts $channel "    input integer index;"
puts $channel "    case (index)"
puts $channel [join $macro_lines "\n"]
puts $channel "        default: macro_name = \"?\";"
puts $channel "    endcase"
puts $channel "endfunction"
close $channel

# Write the file list: cells, memories, netlist, model, bench and monitor
if {[catch {write_file_list $folder $netlist checks/four_state_workload_tb.sv} list]} {
    fail $list
}
set files [split [string trim [read_text $list]] "\n"]
set files [linsert $files end-1 {*}[dict get $bench files]]
lappend files "+incdir+$folder"
set channel [open $list w]
puts $channel [join $files "\n"]
close $channel

# Bound the run in wall time, because a zero-delay loop in a netlist never lets time reach the bench's watchdog
set limit_s 1800
set simulator [list timeout $limit_s {*}$simulator]

puts "four state workload: simulating $run on $netlist from all-X, at most $limit_s s"
set log [file join $folder four_state_workload.log]
set start [clock seconds]
set status [simulate $list four_state_workload_tb $log {*}$run +period_ns=$core_period_ns]
set seconds [expr {[clock seconds] - $start}]
puts "four state workload: simulator exit $status after $seconds s"

# Judge the bench's verdict, the monitor's reports and the simulator's exit
set lines [log_lines $log]
set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)}]
set unknown [lsearch -all -inline $lines {four_state_workload: unknown *}]
set checked [lsearch -inline $lines {four_state_workload: checked *}]
set lane_line [lsearch -inline $lines {four_state_workload: lane valid cycles *}]
set macro_line [lsearch -inline $lines {four_state_workload: macro enable cycles *}]

if {[llength $unknown]} {
    regexp {unknown (.*)} [lindex $unknown 0] -> first
    set count [llength $unknown]
    regexp {, (\d+) unknown} $checked -> count
    puts "four state workload: first unknown $first"
    fail "$count unknown at the first failing edge, first $first"
}
if {$status == 124} {
    fail "time-out after $limit_s s"
}
if {$status != 0} {
    fail "simulator exit $status, log $log"
}
if {$checked eq "" || $lane_line eq "" || $macro_line eq ""} {
    fail "the monitor's summary is missing, log $log"
}
if {$verdicts ne {{BENCH PASS}}} {
    fail "bench verdict [expr {[llength $verdicts] ? [lindex $verdicts end] : {missing}}], log $log"
}

# Hold the monitor to a whole pass through the lanes and to every macro
set lane_cycles [lrange [split [string trim $lane_line]] 4 end]
set macro_cycles [lrange [split [string trim $macro_line]] 4 end]
if {[tcl::mathop::+ {*}$lane_cycles] < 4096 || [lsearch -exact $lane_cycles 0] >= 0} {
    fail "lane valid cycles $lane_cycles cover no whole pass"
}
if {[llength $macro_cycles] != [llength $macros] || [lsearch -exact $macro_cycles 0] >= 0} {
    fail "macro enable cycles $macro_cycles: some macro was never enabled"
}
regexp {checked (\d+) edges} $checked -> edges
puts "four state workload: PASS ($edges edges, lane valid cycles $lane_cycles, no unknown, BENCH PASS, $netlist)"
exit 0
