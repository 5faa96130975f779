# Tile checks

source flow/common/setup.tcl
source flow/common/supply.tcl
source flow/common/checks.tcl
load_design conv_tile
load_constraints

# Write the reports of the placed tile, chains stitched
check_setup -verbose > $reports/checks.setup.rpt
report_supplies $reports/checks 1
report_macros $reports/checks.macros.rpt

# Judge them with those that the floorplan wrote
judge_reports $reports {floorplan checks}
finish_stage
