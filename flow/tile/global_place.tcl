# Tile global placement

source flow/common/setup.tcl
source flow/common/supply.tcl
load_design conv_tile
load_constraints

# Spread to a little over the utilization, leaving room for repair buffers
global_placement -timing_driven -routability_driven -density 0.65 -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_tns
report_wns
report_design_area
report_supplies $reports/global_place 1
save_stage
