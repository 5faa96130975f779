# The tile's limits from the engine's specification. Port budgets of the
# tile are derived by the project from the engine's and are not held here.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.90909

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the tile's 2:1 rectangle at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 3976
