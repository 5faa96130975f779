# Conv tile, synthesis and layout

# Core clock
create_clock -name core_clk -period 909.09 -waveform {0 454.545} [get_ports clk]

# Shift clock on the same pin. The two never run together.
create_clock -name shift_clk -period 10000 -waveform {0 5000} -add [get_ports clk]
set_clock_groups -physically_exclusive -group core_clk -group shift_clk

# scan_en stays free, so that the shift paths get hold repair and the
# clock gates pass the clock whatever their enables

# Time scan_en against the shift clock, 40% of its period. It changes only
# between shift and capture, with the tester's shift cycle around it, so an
# at-speed budget would only make timing repair size a 2,900-sink tree for a
# path that never runs at speed. Sign-off holds it constant in every mode.
set scan_en_budget 4000

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] tile_ports.sdc]

# Time every port against the shift clock too, with the shift mode's
# budgets, so that repair sees the shift mode's hold at the ports. Synthesis
# reads this file too and, given these delays, made the tile's logic 3%
# larger for the core clock, so they are for the layout tool alone.
if {[info commands ::ord::get_db_block] ne ""} {
  set shift [budget_reference shift_clk]
  set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
  budget_input_delay $shift -max 4500 $inputs -add_delay
  budget_input_delay $shift -min -10 $inputs -add_delay
  budget_output_delay $shift -max 4500 [all_outputs] -add_delay
  budget_output_delay $shift -min -25 [all_outputs] -add_delay
}
