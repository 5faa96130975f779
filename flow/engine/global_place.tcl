# Engine global placement

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints
set_routing_layers -signal M2-M7

# Spread each region's cells over its band, weighting the nets of late paths.
# Placement changes no cells here: its buffers, which join no region, filled
# the lane register's region twice over, so buffers are left to the repairs
# after the chains are stitched.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density 0.6 -random_seed $::env(PLACE_SEED)
write_region_report $reports/global_place.regions.rpt

estimate_parasitics -placement
report_tns
report_wns
report_design_area
report_supplies $reports/global_place 1
save_stage
