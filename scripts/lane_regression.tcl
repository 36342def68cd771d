# Lane regression

package require json

set lane_counts [expr {[info exists env(LANE_COUNTS)] ? $env(LANE_COUNTS) : "4 6 8"}]
set runs [expr {[info exists env(LANE_RUNS)] ? $env(LANE_RUNS) : "workload mapping backpressure reset"}]
set threads [expr {[info exists env(LANE_THREADS)] ? $env(LANE_THREADS) : 4}]
set extra_plusargs [expr {[info exists env(LANE_PLUSARGS)] ? $env(LANE_PLUSARGS) : ""}]
set build_root build/lanes
set cell_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Read the sources and the bench from the design description
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set core_period [dict get [lindex [dict get $design clocks] 0] period_ns]

proc say {message} {
    puts "lanes: $message"
    flush stdout
}

set passed 0
set failed 0
foreach lanes $lane_counts {
    set folder $build_root/$lanes
    file delete -force $folder
    file mkdir $folder/rtl

    # Copy the RTL with the default lane count changed
    set sources {}
    foreach path [dict get $design files] {
        set copy $folder/rtl/[file tail $path]
        file copy $path $copy
        lappend sources $copy
    }
    set top_file $folder/rtl/[dict get $design top].v
    set channel [open $top_file]
    set text [read $channel]
    close $channel
    set changed [regsub {parameter\s+LANES\s*=\s*\d+} $text "parameter LANES = $lanes" text]
    if {$changed != 1} {
        say "LANES $lanes: no default of LANES found in $top_file"
        incr failed [llength $runs]
        continue
    }
    set channel [open $top_file w]
    puts -nonewline $channel $text
    close $channel

    # Build the bench as sign-off does, with the project's SRAM models and the kit's clock gate.
    # Verilator takes the kit's cell models as they are, so no model of the clock gate is needed.
    say "LANES $lanes: building in $folder"
    set start [clock seconds]
    set command [list verilator --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        --Mdir $folder/obj --top-module [dict get $bench top] -o bench \
        sim/fakeram7_256x256.v sim/fakeram_256x128.v $cell_models {*}$sources {*}[dict get $bench files]]
    set compile [list make -s -C $folder/obj -f Vbench.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1]
    if {[catch {exec {*}$command > $folder/build.log 2>@1}] || [catch {exec {*}$compile >> $folder/build.log 2>@1}]} {
        say "LANES $lanes: build FAILED, see $folder/build.log"
        incr failed [llength $runs]
        continue
    }
    say "LANES $lanes: built in [expr {[clock seconds] - $start}] s"

    # Run each test with the figures that this lane count must give
    set pass_cycles [expr {(4096 + $lanes - 1) / $lanes + 8}]
    foreach run $runs {
        set log $folder/run.$run.log
        set plusargs [list {*}$extra_plusargs +test=$run +expect_lanes=$lanes +expect_pass_cycles=$pass_cycles \
            +state_every_pass +period_ns=$core_period]
        set start [clock milliseconds]
        set status [catch {exec $folder/obj/bench +verilator+seed+1 {*}$plusargs > $log 2>@1}]
        set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
        set channel [open $log]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {$status == 0 && [lsearch -exact $lines "BENCH PASS"] >= 0 && [lsearch -regexp $lines {BENCH FAIL}] < 0} {
            incr passed
            say "LANES $lanes $run passed in $seconds s"
            foreach line [lsearch -all -inline -regexp $lines {^FIGURE (pass|update)}] {
                say "  $line"
            }
        } else {
            incr failed
            say "LANES $lanes $run FAILED in $seconds s, see $log"
            foreach line [lrange [lsearch -all -inline -regexp $lines {BENCH FAIL}] 0 4] {
                say "  $line"
            }
        }
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
