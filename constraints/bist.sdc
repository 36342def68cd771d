# Memory BIST mode

set sdc_folder [file dirname [info script]]
source [file join $sdc_folder grade.tcl]
set fab_period 1000
source [file join $sdc_folder clocks.tcl]

# Test controls
# Hold the scan enable low, since BIST runs at speed with the chains idle.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset on its synchronizer, since the bypass serves scan only.
set_case_analysis 0 [get_ports test_mode]

# Memory inputs
set bist_select [get_pins -of_objects [get_cells {*bist_active*}] -filter "direction == output"]
if {![llength $bist_select]} {
    error "no bist_active register found for the memory-input select"
}
foreach pin $bist_select {
    # Time the macros' inputs from the BIST engine, which drives them for the whole run.
    set_case_analysis [expr {[get_name $pin] eq "QN" ? 0 : 1}] $pin
}

# Port budgets
set budget [dict create frame $grade(FRAME_BUDGET) status $grade(STATUS_BUDGET) config $grade(CONFIG_BUDGET) \
    egress $grade(EGRESS_BUDGET) fabric 500]
source [file join $sdc_folder ports.tcl]

# Reset
source [file join $sdc_folder reset.tcl]
