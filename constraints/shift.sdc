# Scan shift mode

set sdc_folder [file dirname [info script]]
set core_period 10000
set fab_period 10000
source [file join $sdc_folder clocks.tcl]

# Test controls
# Leave the scan enable free, so that its tree to every SE pin, clock-gate
# test enable and macro enable is timed at the shift clock.
# Bypass the reset synchronizer, so that the tester controls the core reset.
set_case_analysis 1 [get_ports test_mode]

# Port budgets
set shift_budget [expr {0.4 * $core_period}]
set budget [dict create frame $shift_budget status $shift_budget config $shift_budget egress $shift_budget fabric $shift_budget]
source [file join $sdc_folder ports.tcl]

# Reset
# With the synchronizer bypassed the tester drives core_rst_n as a synchronous input.
set reset_pin [get_ports core_rst_n]
set_input_delay {*}$core_outside -max $shift_budget $reset_pin
set_input_delay {*}$core_outside -min 0 $reset_pin
