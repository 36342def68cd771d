# Spare cell check of the final layout

set def_file $::env(SPARE_DEF)
set netlist $::env(SPARE_NETLIST)
set spare_list $::env(SPARE_LIST)
set passed 0
set failed 0

proc examples {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 3] {, }])" : ""}
}

proc result {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: [string trim $text]"
    } else {
        incr failed
        puts "FAIL $name: [string trim $text]"
    }
}

# Read the spares as placement fixed them
set listed [dict create]
if {![file readable $spare_list]} {
    puts "FAIL list: missing $spare_list"
    exit 1
}
set channel [open $spare_list]
set header [gets $channel]
while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line "\t"] name cell x y orient
    dict set listed $name [list $cell $x $y $orient]
}
close $channel
puts "check: [dict size $listed] spare and tie cells listed in $spare_list"

# Read the layout
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_folder/fakeram7_256x256.lef
read_lef $lef_folder/fakeram_256x128.lef
puts "check: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# Presence, cell and place
set missing {}
set changed {}
set moved {}
dict for {name entry} $listed {
    lassign $entry cell x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
        lappend changed "$name [[$inst getMaster] getName] (placed as $cell)"
    }
    lassign [$inst getLocation] final_x final_y
    if {$final_x != $x || $final_y != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
        lappend moved "$name at $final_x $final_y [$inst getOrient] [$inst getPlacementStatus] (placed at $x $y $orient)"
    }
}
set extra {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        lappend extra [$inst getName]
    }
}
result present [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $missing] listed spares missing[examples $missing], [llength $extra] spares not listed[examples $extra]"
result cells [expr {![llength $changed]}] "[llength $changed] spares changed their cell[examples $changed]"
result places [expr {![llength $moved]}] "[llength $moved] spares moved or no longer fixed[examples $moved]"

# Inputs on a spare tie cell, outputs open
set untied {}
set loaded {}
set ties 0
dict for {name entry} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]
                    || ![string match spare_* [[$driver getInst] getName]]} {
                lappend untied "$name/[[$iterm getMTerm] getName]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set others 0
            foreach load [$net getITerms] {
                if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
                    incr others
                }
            }
            if {$others || [llength [$net getBTerms]]} {
                lappend loaded "$name/[[$iterm getMTerm] getName]"
            }
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                incr ties
            }
        }
    }
}
result tied [expr {![llength $untied]}] "[llength $untied] spare inputs not held by a spare tie cell[examples $untied]"
result open [expr {![llength $loaded]}] \
    "[llength $loaded] spare or tie outputs drive other logic[examples $loaded], $ties tie cells drive spares only"

# The netlist holds the same spares with the same cells
set in_netlist [dict create]
if {[file readable $netlist]} {
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+)\s+(spare_\S+)\s*\(} $line -> cell name]} {
            dict set in_netlist $name $cell
        }
    }
    close $channel
}
set differ {}
dict for {name entry} $listed {
    if {![dict exists $in_netlist $name] || [dict get $in_netlist $name] ne [lindex $entry 0]} {
        lappend differ $name
    }
}
result netlist [expr {[dict size $in_netlist] == [dict size $listed] && ![llength $differ]}] \
    "[dict size $in_netlist] spares in $netlist, [llength $differ] missing or of another cell[examples $differ]"

# Count by cell
set counts [dict create]
dict for {name entry} $listed {
    dict incr counts [lindex $entry 0]
}
dict for {cell count} $counts {
    puts "check: $cell $count"
}
puts "spare check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
