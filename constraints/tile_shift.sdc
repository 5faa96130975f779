# Conv tile, scan shift

# Shift clock
create_clock -name shift_clk -period 10000 -waveform {0 5000} [get_ports clk]

# Shift the chains, with every clock gate open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Count budgets from the registers' mean clock arrival
source [file join [file dirname [info script]] budgets.sdc]
set shift [budget_reference shift_clk]

# Every port: 45% of the shift period each way. The engine's own ports take
# 40% and its wires to a tile at most about 300 ps more. The hold budgets are
# those of the other modes, since the shift clock takes the same tree.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
budget_input_delay $shift -max 4500 $inputs
budget_input_delay $shift -min -10 $inputs
budget_output_delay $shift -max 4500 [all_outputs]
budget_output_delay $shift -min -25 [all_outputs]
