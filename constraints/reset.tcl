# Reset input of the at-speed modes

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
