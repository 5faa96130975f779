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

# Repair an engine that misses setup by less than 10 ps or hold, the tiles by
# their views. Input budgets count from the register nearest the mean clock
# arrival, which this run, with both corners loaded, and sign-off, one corner
# a session, choose differently: on a trial, sign-off read rst_n into
# u_weight_loader.ready_q 7.6 ps worse than this stage (-3.6 ps against
# +4.0 ps), and flat timing of the release build read a tile input 1.3 ps
# worse than the engine's run. New cells join the band that they stand in.
repair_routed_timing 10 0 5 M7 assign_by_location

check_supplies $reports/eco
save_stage
