# Layout repair constraints

set sdc_folder [file dirname [info script]]
source [file join $sdc_folder grade.tcl]
set fab_period 1000
source [file join $sdc_folder clocks.tcl]

# Test controls
# Leave the scan enable free, unlike the functional mode, so that placement
# and repair see its buffer tree, its hold paths and the scan paths at speed.
set_case_analysis 0 [get_ports test_mode]

# Port budgets
set budget [dict create frame $grade(FRAME_BUDGET) status $grade(STATUS_BUDGET) config $grade(CONFIG_BUDGET) \
    egress $grade(EGRESS_BUDGET) fabric 500]
source [file join $sdc_folder ports.tcl]

# Scan enable
# Leave the scan enable's setup out of repair at speed, because it changes
# only while the clocks run at the shift period, where sign-off's shift mode
# times it. Its slew and hold are still repaired.
set_false_path -setup -from [get_ports scan_en]

# Reset
# Bound the reset pin to the synchronizer's first stage as the at-speed modes
# do, but time its hold into that stage as the shift mode does, where the
# tester drives the bypassed reset as a synchronous input.
set reset_pin [get_ports core_rst_n]
set first_stage [get_pins -of_objects [get_cells {*reset_sync*stage1*}] -filter "direction == input && name == D"]
if {[llength $first_stage] != 1} {
    error "expected one first stage of the reset synchronizer, found [llength $first_stage]"
}
set_max_delay $core_period -ignore_clock_latency -from $reset_pin -to $first_stage
set_input_delay {*}$core_outside -min 0 $reset_pin
