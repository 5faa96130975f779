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

# Repair an engine that misses setup by less than 30 ps or hold, the tiles by
# their views. Sign-off read rst_n into u_psum_egress.credit_q 27.4 ps worse
# than this stage (-14.5 ps against +12.9 ps): it counts the input budgets
# from another register near the mean clock arrival, 12.3 ps later than the
# one this run chooses with both corners loaded, and its extraction gave the
# path's five repeaters 14.5 ps more. New cells join the band that they stand
# in.
repair_routed_timing 30 0 5 M7 assign_by_location

check_supplies $reports/eco
save_stage
