# Engine port budgets at speed

# Count budgets from the top registers' mean clock arrival
source [file join [file dirname [info script]] budgets.sdc]
set core [budget_reference core_clk]
set axi [budget_reference axi_clk]

# Activation stream
budget_input_delay $core -max 409 [get_ports {act_data act_valid}]
budget_input_delay $core -min 0 [get_ports {act_data act_valid}]
budget_output_delay $core -max 409 [get_ports act_ready]
budget_output_delay $core -min 0 [get_ports act_ready]

# Weight stream
budget_input_delay $core -max 409 [get_ports {wgt_data wgt_valid}]
budget_input_delay $core -min 0 [get_ports {wgt_data wgt_valid}]
budget_output_delay $core -max 409 [get_ports wgt_ready]
budget_output_delay $core -min 0 [get_ports wgt_ready]

# Partial sums and credits
budget_output_delay $core -max 455 [get_ports {psum_data psum_valid}]
budget_output_delay $core -min 0 [get_ports {psum_data psum_valid}]
budget_input_delay $core -max 455 [get_ports psum_credit]
budget_input_delay $core -min 0 [get_ports psum_credit]

# Core reset
budget_input_delay $core -max 409 [get_ports rst_n]
budget_input_delay $core -min 0 [get_ports rst_n]

# Test controls. The flow's SDC times them against the shift clock instead
# (scan_en_budget), since every sign-off mode holds both constant.
if {[info exists ::scan_en_budget]} {
  set shift [budget_reference shift_clk]
  budget_input_delay $shift -max $::scan_en_budget [get_ports {scan_en test_mode}]
  budget_input_delay $shift -min 0 [get_ports {scan_en test_mode}]
} else {
  budget_input_delay $core -max 409 [get_ports {scan_en test_mode}]
  budget_input_delay $core -min 0 [get_ports {scan_en test_mode}]
}

# Register block
set axi_inputs [get_ports {axi_aresetn axi_awaddr axi_awvalid axi_wdata axi_wstrb
  axi_wvalid axi_bready axi_araddr axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp axi_bvalid
  axi_arready axi_rdata axi_rresp axi_rvalid}]
budget_input_delay $axi -max 727 $axi_inputs
budget_input_delay $axi -min 0 $axi_inputs
budget_output_delay $axi -max 727 $axi_outputs
budget_output_delay $axi -min 0 $axi_outputs

# Scan chain ends, each against the tree of its chain. The AXI domain's
# chains come last (AXI_SCAN_CHAINS in conv_pkg), all others shift on the
# core tree.
set axi_chains 1

set chains [llength [get_ports scan_in*]]
set core_in {}
set core_out {}
set axi_in {}
set axi_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [expr {$chain < $chains - $axi_chains ? "core" : "axi"}]
  lappend ${domain}_in {*}[get_ports "scan_in\[$chain\]"]
  lappend ${domain}_out {*}[get_ports "scan_out\[$chain\]"]
}
budget_input_delay $core -max 409 $core_in
budget_input_delay $core -min 0 $core_in
budget_output_delay $core -max 455 $core_out
budget_output_delay $core -min 0 $core_out
budget_input_delay $axi -max 409 $axi_in
budget_input_delay $axi -min 0 $axi_in
budget_output_delay $axi -max 455 $axi_out
budget_output_delay $axi -min 0 $axi_out
