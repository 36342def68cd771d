# Netlist simulation procedures

set kit_models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set simulator [expr {[info exists ::env(NETLIST_SIM)] ? $::env(NETLIST_SIM) : "tools/netlist_sim.sh"}]

# Write the cell models of the LVT and SLVT flavours, which the kit ships only
# as RVT modules, by renaming copies under the build folder. The file list
# names the RVT files where they lie. The kit's dff.v is left out, because it
# redefines the flops of the RVT file without their scan pins.
proc cell_models {folder} {
    global kit_models
    set models [lsort [glob -nocomplain $kit_models/*.v]]
    set models [lsearch -all -inline -not $models */dff.v]
    if {![llength $models]} {
        error "no cell models in $kit_models"
    }
    file mkdir $folder
    set list $models
    foreach model $models {
        set channel [open $model]
        set text [read $channel]
        close $channel
        foreach flavour {L SL} {
            set copy [file join $folder [file rootname [file tail $model]]_$flavour.v]
            regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour renamed
            set channel [open $copy w]
            puts -nonewline $channel $renamed
            close $channel
            lappend list $copy
        }
    }
    return $list
}

# Write a file list of the cell models, the memory models, the netlist and the bench
proc write_file_list {folder netlist bench} {
    foreach file [list $netlist $bench sim/fakeram7_256x256.v sim/fakeram_256x128.v] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }
    set list [cell_models [file join [file dirname $folder] cells]]
    lappend list sim/fakeram7_256x256.v sim/fakeram_256x128.v $netlist $bench
    set name [file join $folder files.f]
    set channel [open $name w]
    puts $channel [join $list "\n"]
    close $channel
    return $name
}

# Run the simulator, echo its lines as they come, and return its exit status
proc simulate {list top log args} {
    global simulator
    set channel [open "|$simulator $list $top $args 2>@1" r]
    set output [open $log w]
    while {[gets $channel line] >= 0} {
        puts $output $line
        if {![string match *warning:* $line]} {
            puts $line
        }
    }
    close $output
    set status 0
    if {[catch {close $channel} message options]} {
        set code [lindex [dict get $options -errorcode] 0]
        set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 1}]
    }
    return $status
}

# Read a log into a list of lines
proc log_lines {log} {
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}
