# Tile timing repair on the routed database

set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/supply.tcl
source flow/common/checks.tcl
source flow/common/late_stages.tcl
source flow/common/parasitics.tcl
source flow/common/eco.tcl
load_design conv_tile
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Repair a tile that misses setup, or hold by less than 4 ps, since hold
# inside the tile reads a few ps worse in flat timing of the engine
repair_routed_timing 0 4 6 M6 {}

check_supplies $reports/eco
save_stage
