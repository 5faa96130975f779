# Engine routing

# Read the slow and the fast corner together, as in the clock tree stage
set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/common/late_stages.tcl
source flow/common/parasitics.tcl
source flow/engine/regions.tcl
load_design conv_engine
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route globally on M2 to M7, the clock on M4 to M7. M8 and M9 carry the
# supply alone, and over the tiles only M7 is free.
set_routing_layers -signal M2-M7 -clock M4-M7
set overflow [route_globally $reports/route.congestion.rpt]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/route.setup_groute.rpt
write_summary $reports/route.summary_groute.rpt global_route
append_corner_slack $reports/route.summary_groute.rpt
append_summary $reports/route.summary_groute.rpt "route_overflow $overflow"

# Repair what the routes cost, then legalize and reroute the nets that
# moved. New cells join the band they were put in.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
assign_by_location
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.congestion_repair.rpt
estimate_parasitics -global_routing
write_summary $reports/route.summary_repair.rpt global_route_repaired
append_corner_slack $reports/route.summary_repair.rpt

# Check the antenna rules
set antennas [check_antenna_rules $reports/route.antenna.rpt]

# Fill every gap in the rows before detailed routing, so that the router
# sees the fillers
filler_placement [filler_cells]
check_placement -verbose
global_connect

file delete -force $reports/route.drc.rpt
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set markers [count_router_markers $reports/route.drc.rpt]

# Route again from the wires left, with another seed for the router's
# choices, while violations remain. The place where the channel between the
# tile columns meets the north band ended one build with 29 violations after
# the router's own 20 rounds, and the same call again only counts them.
for {set seed 1} {$markers > 0 && $seed <= 2} {incr seed} {
  file delete -force $reports/route.drc.rpt
  detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed $seed -verbose 1
  set markers [count_router_markers $reports/route.drc.rpt]
  puts "Detailed route with seed $seed left $markers violations"
}
report_supplies $reports/route
save_stage

# Time the routed engine from extracted wires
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
