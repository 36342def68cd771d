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
