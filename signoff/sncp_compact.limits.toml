# socotra-sncp compact derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 48,000 placed cells; this is a ceiling of twice that,
# because synthesis settings alone move the count by half.
cells = 96000

[limits]
# 3% per rail at 1.25 times peak power. Static drop is linear in current,
# and the workload is the peak, so the bar at the workload's power is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 are power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power at full access, from the specification; figures that rest on it are estimates.
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x128 = 1.8 }

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.912
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# At-speed capture: launch to capture at each clock's functional period
[[timing.clock]]
name = ["core_clk"]
modes = ["atspeed"]
period_ns = 0.912
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["atspeed"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional, BIST and at-speed capture modes
[[timing.port]]
name = ["status_*"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["frame_pulse"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["eg_*"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["fab_in_*", "fab_out_*"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Test ports in every mode, and every port in scan shift: 40% of the period
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port and clock
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: the longest table pass of the peak workload fits one frame
[[goal]]
figure = "bench_pass_cycles"
max = 1280

# Table read to egress update without contention
[[goal]]
figure = "bench_max_update_latency_cycles"
max = 9

# Fabric bus: exactly two fab cycles, port to port
[[goal]]
figure = "bench_min_fab_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_fab_latency_cycles"
max = 2

# Outline of the compact derivative: an exact 3:2 die of 5,040 sites by
# 672 rows, 80% of the standard outline's area
[[goal]]
figure = "die_area_um2"
max = 49381.0

[[goal]]
figure = "die_width_um"
min = 272.15
max = 272.17

[[goal]]
figure = "die_height_um"
min = 181.43
max = 181.45
