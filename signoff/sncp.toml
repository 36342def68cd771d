include = "signoff/sncp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sncp.v"
def = "build/final/sncp.def"
gds = "build/final/sncp.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros
# The Liberty copies have internal and leakage power set to zero, because the
# specification's figures per macro are added on top of the Liberty power.
[[macro]]
name = "fakeram7_256x256"
lib = "build/libs/fakeram7_256x256.lib"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
lib = "build/libs/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.v"]

# Power and IR drop
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Feed points per bump, as sources.VDD and sources.VSS on the M9 straps under
# each bump, come from the power grid's bump list once the grid is final.
# Until then the drop is taken over all top straps and reads low.

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Reset
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the reset pin is asynchronous and enters through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, so the tester drives the core reset directly during scan"
