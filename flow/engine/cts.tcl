# Engine clock tree

# Read the slow and the fast corner together, tiles by their views of each, so
# that repair sees setup and hold at both
set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/common/late_stages.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints

# Estimate clock wires as M5, as in the tile. Signals reach M7, which is all
# that the tiles leave free over them; the clock keeps to M4 to M7.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Put a buffer on every data port, so that no port meets logic or more than
# one pin, and let each buffer join the band it stands in
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
assign_by_location
detailed_placement

# Build both trees. The tiles' clock pins are sinks, and the tree counts the
# insertion delay that their timing view gives, so that a tile's registers are
# clocked with the top's. The tool include bounds the skew and lets a tree end
# later where paths into it would otherwise miss hold: built alone, the
# register block's tree ended about 190 ps before the core's.
build_clock_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts.skew_tree.rpt
write_summary $reports/cts.summary_tree.rpt clock_tree

# Read the constraints again, now that the port budgets can count from the
# tree's mean arrival
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, setup, then hold with a margin. New cells join the
# band they were put in before legalization.
repair_design
repair_timing -setup -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
assign_by_location
detailed_placement
optimize_mirroring
check_placement -verbose
write_region_report $reports/cts.regions.rpt

# Report the repaired trees
estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $reports/cts.latency_$corner.rpt
  report_corner_paths $reports/cts $corner 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt
write_summary $reports/cts.summary.rpt clock_tree_repaired
append_corner_slack $reports/cts.summary.rpt
append_clock_pin_slew $reports/cts.summary.rpt

report_supplies $reports/cts
save_stage
