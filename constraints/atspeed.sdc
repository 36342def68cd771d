# At-speed capture mode

set sdc_folder [file dirname [info script]]
source [file join $sdc_folder grade.tcl]
set fab_period 1000
source [file join $sdc_folder clocks.tcl]

# Test controls
# Hold test mode high, because every scan pattern runs with the reset
# synchronizer bypassed.
set_case_analysis 1 [get_ports test_mode]
# Hold the scan enable low, because it falls at least one slow cycle before
# the launch pulse and rises only after the capture pulse. The shift mode
# times its paths at the shift clock.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset pin inactive, because the tester keeps core_rst_n high from
# the end of the load to the unload. With test_mode high it drives the core
# reset directly, which is then constant.
set_case_analysis 1 [get_ports core_rst_n]

# Port budgets
# Keep the functional budgets, because the chip's own at-speed patterns launch
# and capture through the ports.
set budget [dict create frame $grade(FRAME_BUDGET) status $grade(STATUS_BUDGET) config $grade(CONFIG_BUDGET) \
    egress $grade(EGRESS_BUDGET) fabric 500]
source [file join $sdc_folder ports.tcl]
