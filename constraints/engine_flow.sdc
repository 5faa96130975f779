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

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] engine_ports.sdc]

# Time the outputs of the AXI tree against the shift clock too, with the
# shift mode's budget, so that repair sees their hold in shift: the AXI
# outputs and the AXI chain's end, the last scan_out. The AXI tree ends
# before the mean of all registers that the shift mode counts from, and the
# AXI outputs missed hold by 30 ps at FF without it, the chain's end by
# 8.8 ps. Synthesis is kept from these delays, as in the tile's constraints.
if {[info commands ::ord::get_db_block] ne ""} {
  set shift [budget_reference shift_clk]
  set axi_tree_outputs [get_ports axi_* -filter "direction == output"]
  lappend axi_tree_outputs {*}[get_ports "scan_out\[[expr {[llength [get_ports scan_out*]] - 1}]\]"]
  budget_output_delay $shift -max 4000 $axi_tree_outputs -add_delay
  budget_output_delay $shift -min 0 $axi_tree_outputs -add_delay
}

# Tile scan ends, behind the tree
source [file join [file dirname [info script]] engine_scan_ends.sdc]
