# socotra-sncp sign-off limits of the 1,250 MHz speed grade, from the
# specification. The layout, outline, power grid, test ports and fabric bus
# are those of the standard grade; core_clk runs at 0.800 ns instead of
# 0.912 ns, and each core_clk port budget keeps its share of the period.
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

# Clocks by mode: the core clock at 1,250 MHz; the fabric's clock is the fabric's
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.800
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
period_ns = 0.800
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

# Port budgets in functional, BIST and at-speed capture modes. The core_clk
# budgets are the standard grade's scaled by 0.800 / 0.912; the fabric bus
# keeps its own.
[[timing.port]]
name = ["status_*"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.395]

[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["frame_pulse"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["eg_*"]
modes = ["func", "bist", "atspeed"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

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

# Throughput: the longest table pass of the peak workload fits one frame of
# the standard grade (1,280 cycles); at 1,250 MHz a frame holds more cycles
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

# The standard grade's outline: the speed grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 61838.0

[[goal]]
figure = "die_width_um"
min = 304.55
max = 304.57

[[goal]]
figure = "die_height_um"
min = 203.03
max = 203.05
