# Tile scan flops

source flow/common/setup.tcl
source flow/common/supply.tcl
source flow/common/scan.tcl
load_design conv_tile
load_constraints

swap_scan_flops scan_en $reports/scan_swap.rpt
report_supplies $reports/scan_swap 1

report_design_area
save_stage
