# Engine scan flops

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/scan.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints

# Swap the flops, then put each scan flop into the region of the flop it
# replaces, which a new instance does not inherit
set regions [record_regions]
swap_scan_flops scan_en $reports/scan_swap.rpt
restore_regions $regions
write_region_report $reports/scan_swap.regions.rpt
report_supplies $reports/scan_swap 1

report_design_area
save_stage
