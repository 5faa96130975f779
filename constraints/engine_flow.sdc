# Engine, synthesis and layout

# Core clock
create_clock -name core_clk -period 909.09 -waveform {0 454.545} [get_ports clk]

# Register block clock, divided by two outside with its rising edges on every
# second core edge. The two are timed together.
create_clock -name axi_clk -period 1818.18 -waveform {0 909.09} [get_ports axi_aclk]

# Shift clock on both clock pins. It never runs with the other two.
create_clock -name shift_clk -period 10000 -waveform {0 5000} -add [get_ports {clk axi_aclk}]
set_clock_groups -physically_exclusive -group {core_clk axi_clk} -group shift_clk

# scan_en and test_mode stay free, so that the shift paths get hold repair
# and the clock gates pass the clock whatever their enables

# Time scan_en and test_mode against the shift clock, 40% of its period.
# They change only between shift and capture, with the tester's shift cycle
# around them, so an at-speed budget would only make timing repair size their
# trees for paths that never run at speed. Sign-off holds both constant in
# every mode.
set scan_en_budget 4000

# Repair the scan ends 40 ps beyond sign-off's 455 ps budget. A tile's
# scan_out pin must reach the engine's pin within 700 - 455 - 27 = 218 ps,
# less its skew to the top, and flat timing found up to 258 ps when the whole
# path only had to meet the engine's budget.
set scan_out_margin 40

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] engine_ports.sdc]

# Time every port against the shift clock too, with the shift mode's
# budgets, so that repair sees the shift mode's hold at the ports. In shift,
# the AXI outputs missed hold by 30 ps at FF without it. As in the tile's
# constraints, synthesis is kept from these delays.
if {[info commands ::ord::get_db_block] ne ""} {
  set shift [port_reference shift_clk]
  set inputs [delete_from_list [all_inputs] [get_ports {clk axi_aclk scan_en test_mode}]]
  set_input_delay {*}$shift -max 4000 -add_delay $inputs
  set_input_delay {*}$shift -min 0 -add_delay $inputs
  set_output_delay {*}$shift -max 4000 -add_delay [all_outputs]
  set_output_delay {*}$shift -min 0 -add_delay [all_outputs]
}
