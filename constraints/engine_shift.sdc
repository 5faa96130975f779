# Engine, scan shift

# Shift clock on both clock ports
create_clock -name shift_clk -period 10000 -waveform {0 5000} [get_ports {clk axi_aclk}]

# Shift the chains, with every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Hold the handshake outputs low under test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Count budgets from the top registers' mean clock arrival
source [file join [file dirname [info script]] budgets.sdc]
set shift [budget_reference shift_clk]

# Every port: 40% of the shift period each way
set inputs [delete_from_list [all_inputs] [get_ports {clk axi_aclk}]]
budget_input_delay $shift -max 4000 $inputs
budget_input_delay $shift -min 0 $inputs
budget_output_delay $shift -max 4000 [all_outputs]
budget_output_delay $shift -min 0 [all_outputs]
