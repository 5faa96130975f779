# Tile routing

# Read the slow and the fast corner together, as in the clock tree stage
set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/common/late_stages.tcl
source flow/common/parasitics.tcl
load_design conv_tile
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route globally on M2 to M6, the clock on M4 to M6. The tile's pins and
# supply straps reach M6 and nothing of the tile may go higher.
set_routing_layers -signal M2-M6 -clock M4-M6
set overflow [route_globally $reports/route.congestion.rpt]

estimate_parasitics -global_routing
write_summary $reports/route.summary_groute.rpt global_route
append_corner_slack $reports/route.summary_groute.rpt
append_summary $reports/route.summary_groute.rpt "route_overflow $overflow"

# Repair what the routes cost, then legalize and reroute the nets that moved
global_route -start_incremental
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.congestion_repair.rpt
estimate_parasitics -global_routing
write_summary $reports/route.summary_repair.rpt global_route_repaired
append_corner_slack $reports/route.summary_repair.rpt

# Check the antenna rules
set antennas [check_antenna_rules $reports/route.antenna.rpt]

# Fill every gap in the rows before detailed routing, so that the router
# sees the fillers. Plain fillers only: decaps would add leakage and nothing
# that the drop analysis counts.
filler_placement [filler_cells]
check_placement -verbose
global_connect

file delete -force $reports/route.drc.rpt
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -verbose 1
report_supplies $reports/route
save_stage
set markers [count_router_markers $reports/route.drc.rpt]

# Time the routed tile from extracted wires
extract_wires $flow_dir/route.spef
foreach corner {slow fast} {
  report_corner_paths $reports/route $corner 5
}
report_clock_skew > $reports/route.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route.drv.rpt
write_summary $reports/route.summary.rpt detailed_route
append_corner_slack $reports/route.summary.rpt
append_summary $reports/route.summary.rpt "route_overflow $overflow" "antenna_nets $antennas" \
  "router_markers $markers" "fillers [llength [get_cells -quiet FILLER_*]]"
