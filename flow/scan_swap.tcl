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
