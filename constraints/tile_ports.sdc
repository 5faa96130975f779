# Conv tile port budgets at speed

# Count budgets from the registers' mean clock arrival
source [file join [file dirname [info script]] budgets.sdc]
set core [budget_reference core_clk]

# Hold budgets. The engine's tree clocks neighbouring instances up to 35 ps
# apart, and all eight are one layout, so each carries the skew itself: an
# input may change 10 ps before this tile's mean arrival, and every output
# holds until 25 ps after it.
set input_hold -10
set output_hold -25

# West activations
budget_input_delay $core -max 210 [get_ports act_in_*]
budget_input_delay $core -min $input_hold [get_ports act_in_*]

# East activations
budget_output_delay $core -max 715 [get_ports act_out_*]
budget_output_delay $core -min $output_hold [get_ports act_out_*]

# North partial sums
budget_input_delay $core -max 210 [get_ports psum_in_data]
budget_input_delay $core -min $input_hold [get_ports psum_in_data]

# North weights. They go straight into the top row's shadow registers, so
# they get the shift pulse's 600 ps. The north tiles' weights come from one
# register stage in the north band, up to 540 ps from their pins in flat
# timing of the routed engine.
budget_input_delay $core -max 600 [get_ports wgt_in_data]
budget_input_delay $core -min $input_hold [get_ports wgt_in_data]

# The shift pulse leaves one register beside the tile row and reaches the east
# tile around the west one, which took up to 520 ps in flat timing of the
# routed engine. It feeds only the column clock gates, so it gets 600 ps and
# leaves 282 ps inside.
budget_input_delay $core -max 600 [get_ports wgt_in_shift]
budget_input_delay $core -min $input_hold [get_ports wgt_in_shift]

# South partial sums and weights
budget_output_delay $core -max 715 [get_ports {psum_out_data wgt_out_data}]
budget_output_delay $core -min $output_hold [get_ports {psum_out_data wgt_out_data}]

# Reset. rst_n comes from the same kind of register as the shift pulse and
# feeds a single register here, so it gets the same 600 ps.
budget_input_delay $core -max 600 [get_ports rst_n]
budget_input_delay $core -min $input_hold [get_ports rst_n]

# Scan. scan_en and the chain ends run by wire between the engine's north pins
# (409 ps in, 455 ps out) and the farthest tile, about 250 ps away. The inputs
# therefore get 660 ps and scan_out 700 ps, which leaves about 220 ps for the
# scan_en tree and 180 ps for the last flop's clock to output.
budget_input_delay $core -max 660 [get_ports scan_in]
budget_input_delay $core -min $input_hold [get_ports scan_in]

# The flow's SDC times scan_en against the shift clock instead (scan_en_budget)
if {[info exists ::scan_en_budget]} {
  set shift [budget_reference shift_clk]
  budget_input_delay $shift -max $::scan_en_budget [get_ports scan_en]
  budget_input_delay $shift -min 0 [get_ports scan_en]
} else {
  budget_input_delay $core -max 660 [get_ports scan_en]
  budget_input_delay $core -min $input_hold [get_ports scan_en]
}
budget_output_delay $core -max 700 [get_ports scan_out]
budget_output_delay $core -min $output_hold [get_ports scan_out]
