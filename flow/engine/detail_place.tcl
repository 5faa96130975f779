# Engine detailed placement

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints
set_routing_layers -signal M2-M7

# Repair slew, load and setup. New buffers join the region they were put in
# before legalization.
estimate_parasitics -placement
repair_design
assign_by_location
write_region_report $reports/detail_place.repair.regions.rpt
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
assign_by_location
detailed_placement
optimize_mirroring
check_placement -verbose
write_region_report $reports/detail_place.regions.rpt

estimate_parasitics -placement
report_tns
report_wns
report_design_area
report_supplies $reports/detail_place
save_stage
