# Engine port budgets at speed

# Count budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Activation stream
set_input_delay {*}$core -max 409 [get_ports {act_data act_valid}]
set_input_delay {*}$core -min 0 [get_ports {act_data act_valid}]
set_output_delay {*}$core -max 409 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# Weight stream
set_input_delay {*}$core -max 409 [get_ports {wgt_data wgt_valid}]
set_input_delay {*}$core -min 0 [get_ports {wgt_data wgt_valid}]
set_output_delay {*}$core -max 409 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# Partial sums and credits
set_output_delay {*}$core -max 455 [get_ports {psum_data psum_valid}]
set_output_delay {*}$core -min 0 [get_ports {psum_data psum_valid}]
set_input_delay {*}$core -max 455 [get_ports psum_credit]
set_input_delay {*}$core -min 0 [get_ports psum_credit]

# Core reset and test controls
set_input_delay {*}$core -max 409 [get_ports {rst_n test_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n test_mode}]

# The flow's SDC times scan_en against the shift clock instead (scan_en_budget)
if {[info exists ::scan_en_budget]} {
  set_input_delay {*}[at_mean_arrival shift_clk] -max $::scan_en_budget [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival shift_clk] -min 0 [get_ports scan_en]
} else {
  set_input_delay {*}$core -max 409 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# Register block
set axi_inputs [get_ports {axi_aresetn axi_awaddr axi_awvalid axi_wdata axi_wstrb
  axi_wvalid axi_bready axi_araddr axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp axi_bvalid
  axi_arready axi_rdata axi_rresp axi_rvalid}]
set_input_delay {*}$axi -max 727 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 727 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan chain ends. A chain shifts on either tree, so each end is timed against
# both clocks, whose rising edges meet every second core cycle.
set_input_delay {*}$core -max 409 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_input_delay {*}$axi -max 409 -add_delay [get_ports scan_in]
set_input_delay {*}$axi -min 0 -add_delay [get_ports scan_in]
set_output_delay {*}$core -max 455 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
set_output_delay {*}$axi -max 455 -add_delay [get_ports scan_out]
set_output_delay {*}$axi -min 0 -add_delay [get_ports scan_out]
