# Conv tile sign-off
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/flow/tile/synth.v"
def = "build/flow/tile/final.def"
gds = "build/flow/tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile_capture.sdc"]

# Port budgets, derived from the engine's in the constraints. The shift pulse
# and the reset cross the west tile to reach the east one, the weights go
# straight into shadow registers, and the scan pins run by wire from the
# engine's north edge.
[[timing.port]]
name = ["rst_n", "wgt_in_shift", "wgt_in_data"]
modes = ["func", "capture"]
input_ns = [-0.010, 0.600]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "capture"]
input_ns = [-0.010, 0.660]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [-0.025, 0.700]

[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [-0.010, 0.210]
output_ns = [-0.025, 0.715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [-0.1, 45.0]
output_pct = [-0.25, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# Power of the tile in the engine's workload
# The window is the workload's sustained dense layer, while every cell is busy
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
