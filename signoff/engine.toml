# Engine sign-off
include = ["signoff/engine.limits.toml", "signoff/engine.bumps.toml"]
design = "designs/engine.json"

# The register block's clock is divided from the core clock outside, so the
# two keep a fixed phase and their paths are timed.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/engine/synth.v"
def = "build/flow/engine/final.def"
gds = "build/flow/engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine_capture.sdc"]

# Hardened tile, eight copies
[[macro]]
name = "conv_tile"
lef = "build/flow/views/tile/conv_tile.lef"
gds = "build/flow/tile/final.gds"
lib = { slow = "build/flow/views/tile/conv_tile_SS.lib", typical = "build/flow/views/tile/conv_tile_TT.lib", fast = "build/flow/views/tile/conv_tile_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# Power, fed at the bumps (power.sources in signoff/engine.bumps.toml)
# The window is the workload's sustained dense layer, while every cell is busy
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI4-Lite without exclusive access: the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores address bits 1:0"
