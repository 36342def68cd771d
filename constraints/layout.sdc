# Layout repair constraints

set sdc_folder [file dirname [info script]]
set core_period 912
set fab_period 1000
source [file join $sdc_folder clocks.tcl]

# Test controls
# Leave the scan enable free, unlike the functional mode, so that placement
# and repair see its buffer tree, its hold paths and the scan paths at speed.
set_case_analysis 0 [get_ports test_mode]

# Port budgets
set budget [dict create frame 400 status 450 config 400 egress 360 fabric 500]
source [file join $sdc_folder ports.tcl]

# Scan enable
# Leave the scan enable's setup out of repair at speed, because it changes
# only while the clocks run at the shift period, where sign-off's shift mode
# times it. Its slew and hold are still repaired.
set_false_path -setup -from [get_ports scan_en]

# Reset
source [file join $sdc_folder reset.tcl]

# Time the reset pin into the first stage's scan input for hold as the shift
# mode does, where the tester drives the bypassed reset as a synchronous
# input. reset.tcl still cuts the hold of the data input.
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
