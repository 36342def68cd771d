# Clock arrival by branch kind

# Usage: SKEW_DB=final odb, SKEW_SPEF=its parasitics, SKEW_CORNER=SS, SKEW_OUT=table
set input_db $env(SKEW_DB)
set corners [list $env(SKEW_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
read_spef $env(SKEW_SPEF)
set corner $env(SKEW_CORNER)

# Walk a clock pin's net up to the port, naming what the path passes
proc branch {iterm} {
    set gated 0
    set gate_buffer 0
    set levels 0
    set regional 0
    set net [$iterm getNet]
    set leaf [$net getFirstOutput]
    if {$leaf ne "NULL" && [[$leaf getInst] getGroup] ne "NULL"} {
        set regional 1
    }
    for {set step 0} {$step < 40} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
            incr levels
            if {[string match clkbuf_gate* [$inst getName]]} {
                set gate_buffer 1
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [list $gated $gate_buffer $regional $levels]
}

proc arrival {inst pin_name} {
    global corner
    set pin [get_pins "[$inst getName]/$pin_name"]
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return $late
}

# Tabulate every core_clk sink
set out [open $env(SKEW_OUT) w]
puts $out "instance\tkind\tgated\tgate_buffer\tregional_leaf\tlevels\tarrival_ps"
set sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name clk
        set kind macro
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        set pin_name CLK
        set kind register
    } else {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set late [arrival $inst $pin_name]
    if {$late eq ""} {
        continue
    }
    puts $out [join [list [$inst getName] $kind {*}[branch $iterm] $late] \t]
    incr sinks
}
close $out
puts "clock_skew_causes: $sinks core_clk sinks at $corner in $env(SKEW_OUT)"
