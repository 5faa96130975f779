# The engine's limits from its specification.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.90909

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture"]
period_ns = 1.81818

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["act_*", "wgt_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["psum_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.727]
output_ns = [0.0, 0.727]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_dense_macs_per_cycle"
min = 256

[[goal]]
figure = "bench_grouped_macs_per_cycle"
min = 256

[[goal]]
figure = "bench_grouped_g8_macs_per_cycle"
min = 256

[[goal]]
figure = "bench_depthwise_macs_per_cycle"
min = 144

[[goal]]
figure = "bench_act_latency_cycles"
max = 5

# Outline at RTL freeze: eight tiles, channels of 10 um and the three bands
[[goal]]
figure = "die_area_um2"
max = 55700
