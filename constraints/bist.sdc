# Memory BIST mode

set sdc_folder [file dirname [info script]]
set core_period 912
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
set budget [dict create frame 400 status 450 config 400 egress 360 fabric 500]
source [file join $sdc_folder ports.tcl]

# Reset
set reset_pin [get_ports core_rst_n]
set first_stage [get_pins -of_objects [get_cells {*reset_sync*stage1*}] -filter "direction == input && name == D"]
if {[llength $first_stage] != 1} {
    error "expected one first stage of the reset synchronizer, found [llength $first_stage]"
}
# Bound the asynchronous reset pin to the synchronizer's first stage by one core cycle, so that the
# internal reset follows the pin within a known number of cycles.
set_max_delay $core_period -ignore_clock_latency -from $reset_pin -to $first_stage
# Drop the hold check on this path, because the first stage resolves the asynchronous edge.
set_false_path -hold -from $reset_pin -to $first_stage
