# Functional mode

set sdc_folder [file dirname [info script]]
set core_period 912
set fab_period 1000
source [file join $sdc_folder clocks.tcl]

# Test controls
# Hold the scan enable low, since the chains never shift in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset on its synchronizer, since the bypass serves scan only.
set_case_analysis 0 [get_ports test_mode]

# Port budgets
set budget [dict create frame 400 status 450 config 400 egress 360 fabric 500]
source [file join $sdc_folder ports.tcl]

# Reset
source [file join $sdc_folder reset.tcl]
