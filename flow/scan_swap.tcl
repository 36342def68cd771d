# Scan flop swap

set input_db $env(BUILD)/floorplan/$env(DESIGN).odb
source flow/load.tcl
set out_dir $env(BUILD)/scan_swap
file mkdir $out_dir
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

# Replace each DFFHQN by the SDFH of the same drive and Vt, in the same
# placement guide. The scan input loops back to the flop's own output until
# the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin $twin_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach pin {CLK D QN} {
        if {[dict exists $nets $pin]} {
            [$scan_flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict exists $nets QN]} {
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

# Give every clock gate the scan enable as its test enable. Synthesis ties
# the test enable of the gates that it infers low, and scan shift needs
# every gate open.
set test_enabled 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "scan_swap: the test enable of [$inst getName] is neither scan_en nor tied low"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr test_enabled
}
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties_removed
    }
}
puts "scan_swap: $test_enabled clock gates take scan_en as test enable, $ties_removed tie cells removed"

# Check that every flop has its scan twin
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "scan_swap: plain flop left: [$inst getName] ([[$inst getMaster] getName])"
        incr plain
    }
}
if {$plain > 0} {
    error "scan_swap: $plain flops without scan"
}

# Save the results
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
write_verilog $out_dir/$env(DESIGN).v
puts "scan_swap: wrote $out_dir/$env(DESIGN).odb"
