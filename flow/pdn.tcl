# Power grid of sncp

set input_db $env(BUILD)/scan_swap/$env(DESIGN).odb
source flow/load.tcl
set out_dir $env(BUILD)/pdn
file mkdir $out_dir

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and straps over the standard cells. M5 also crosses the macros,
# where the macro grid below joins it to their M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Draw M9 straps in pairs, VDD west and VSS east of each bump column, so that every
# bump has a strap of its own net under it. Bumps are anchored at the die's
# lower-left corner, and offsets count from the core's.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set pitch $env(BUMP_PITCH)
set pair_offset $env(M9_PAIR_OFFSET)
set m9_width 1.6
set vdd_offset [expr {$pitch / 2 - $pair_offset - $core_x0}]
set vss_offset [expr {$pitch / 2 + $pair_offset - $core_x0}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $pitch -offset $vdd_offset -nets VDD
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $pitch -offset $vss_offset -nets VSS

# Connect the layers. V6 and V8 arrays get a wider cut pitch than the
# default, which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' supply pins
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Build and check the grid
pdngen

# A variant whose top row of bumps lies past the last M8 strap extends every
# M9 strap north to the die's edge, so that each strap reaches its bump's
# centre and the feed points under its pad. The extension is a strap piece of
# its own on the same net, beyond the last via.
if {$env(M9_EXTEND) eq "north"} {
    set die_top [[$block getDieArea] yMax]
    set pieces {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box yMax] < $die_top} {
                    lappend pieces [list $swire [$box getTechLayer] [$box xMin] [$box yMax] [$box xMax]]
                }
            }
        }
    }
    foreach piece $pieces {
        lassign $piece swire layer x0 y0 x1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $die_top STRIPE
    }
    puts "pdn: [llength $pieces] M9 straps extended north to the die's edge"
} elseif {$env(M9_EXTEND) ne ""} {
    error "pdn: M9_EXTEND '$env(M9_EXTEND)' is neither empty nor north"
}
check_power_grid -net VDD -dont_require_terminals -error_file $out_dir/VDD.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $out_dir/VSS.rpt

# Write the bumps' feed points for the drop analysis
source scripts/power_sources.tcl

# Save the results
write_db $out_dir/$env(DESIGN).odb
write_def $out_dir/$env(DESIGN).def
puts "pdn: wrote $out_dir/$env(DESIGN).odb"
