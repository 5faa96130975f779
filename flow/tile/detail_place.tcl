# Tile detailed placement

source flow/common/setup.tcl
source flow/common/supply.tcl
load_design conv_tile
load_constraints

# Repair slew, load and fanout, then legalize. The fanout limit builds the
# scan enable into a tree; it reaches every flop and clock gate.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area
report_supplies $reports/detail_place
save_stage
