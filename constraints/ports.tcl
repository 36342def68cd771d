# Port drivers, loads and budgets

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock references
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Frame pulse
set frame_pulse [get_ports frame_pulse]
set_input_delay {*}$core_outside -max [dict get $budget frame] $frame_pulse
set_input_delay {*}$core_outside -min 0 $frame_pulse

# Status ingest
set status_in [get_ports {status_tdata[*] status_tvalid status_tlast}]
set status_out [get_ports status_tready]
set_input_delay {*}$core_outside -max [dict get $budget status] $status_in
set_input_delay {*}$core_outside -min 0 $status_in
set_output_delay {*}$core_outside -max [dict get $budget status] $status_out
set_output_delay {*}$core_outside -min 0 $status_out

# Configuration stream
set config_in [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set config_out [get_ports {cfg_in_tready cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast}]
set_input_delay {*}$core_outside -max [dict get $budget config] $config_in
set_input_delay {*}$core_outside -min 0 $config_in
set_output_delay {*}$core_outside -max [dict get $budget config] $config_out
set_output_delay {*}$core_outside -min 0 $config_out

# Egress update ports
set egress_in [get_ports {eg_ready[*]}]
set egress_out [get_ports {eg_valid[*] eg_data[*]}]
set_input_delay {*}$core_outside -max [dict get $budget egress] $egress_in
set_input_delay {*}$core_outside -min 0 $egress_in
set_output_delay {*}$core_outside -max [dict get $budget egress] $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# Fabric bus
set fabric_in [get_ports {fab_in_data[*]}]
set fabric_out [get_ports {fab_out_data[*]}]
set_input_delay {*}$fab_outside -max [dict get $budget fabric] $fabric_in
set_input_delay {*}$fab_outside -min 0 $fabric_in
set_output_delay {*}$fab_outside -max [dict get $budget fabric] $fabric_out
set_output_delay {*}$fab_outside -min 0 $fabric_out

# Test ports
# Chains 0 and 1 hold the bus flops and shift on fab_clk, the others on core_clk.
set core_test_budget [expr {0.4 * $core_period}]
set fab_test_budget [expr {0.4 * $fab_period}]
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set outside [expr {$chain < 2 ? $fab_outside : $core_outside}]
    set test_budget [expr {$chain < 2 ? $fab_test_budget : $core_test_budget}]
    set_input_delay {*}$outside -max $test_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $test_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test_budget $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$fab_outside -max $fab_test_budget -add_delay $test_controls
set_input_delay {*}$fab_outside -min 0 -add_delay $test_controls
