# Engine timing repair on the routed database

set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/supply.tcl
source flow/common/checks.tcl
source flow/common/late_stages.tcl
source flow/common/parasitics.tcl
source flow/common/eco.tcl
source flow/engine/regions.tcl
load_design conv_engine
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Repair an engine that misses setup by less than 5 ps or hold, the tiles by
# their views: flat timing of the release build read a tile input's setup
# 1.3 ps worse than the engine's run, which left it at -1.1 ps. New cells join
# the band that they stand in.
repair_routed_timing 5 0 5 M7 assign_by_location

check_supplies $reports/eco
save_stage
