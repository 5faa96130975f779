# Engine, tile scan ends

# Behind the tree, time the tiles' scan outputs 60 ps and their scan inputs
# 40 ps tighter than their port budgets. Each chain end runs by wire between
# a tile's scan pin and the north edge, up to 230 um, and flat timing holds
# that wire to what the tile's budget leaves: about 218 ps out and 251 ps in
# (the specification's scan-end sums). The tile's timing view gives the
# tile's real timing, which lies inside its budgets, so the engine's own
# timing saw slack where flat timing read u_tile_3_0's scan_out 12.9 ps and
# u_tile_1_0's scan_in 7.2 ps over their budgets, and repair had sized the
# repeaters of these wires for area. The ECO stage reads this file too,
# because detailed routing can slow these wires after the last repair of the
# route stage: one build left two of them 27 ps short, which flat timing read
# as u_tile_3_1's scan_out 8 ps over its budget. Sign-off times these ports
# with the budgets alone.
if {[info exists ::clock_tree_built] && [info commands ::ord::get_db_block] ne ""} {
  set tile_chains [expr {8 * [llength [get_pins u_tile_0_0/scan_out*]]}]
  set tile_scan_inputs {}
  set tile_scan_outputs {}
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    lappend tile_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend tile_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
  }
  budget_input_delay [budget_reference core_clk] -max [expr {409 + 40}] $tile_scan_inputs
  budget_output_delay [budget_reference core_clk] -max [expr {455 + 60}] $tile_scan_outputs
}
