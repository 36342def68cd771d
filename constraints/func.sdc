# Functional mode

set sdc_folder [file dirname [info script]]
source [file join $sdc_folder grade.tcl]
set fab_period 1000
source [file join $sdc_folder clocks.tcl]

# Test controls
# Hold the scan enable low, since the chains never shift in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset on its synchronizer, since the bypass serves scan only.
set_case_analysis 0 [get_ports test_mode]

# Port budgets
set budget [dict create frame $grade(FRAME_BUDGET) status $grade(STATUS_BUDGET) config $grade(CONFIG_BUDGET) \
    egress $grade(EGRESS_BUDGET) fabric 500]
source [file join $sdc_folder ports.tcl]

# Reset
source [file join $sdc_folder reset.tcl]
