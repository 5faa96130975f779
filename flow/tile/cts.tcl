# Tile clock tree

# Read the slow and the fast corner together, so that repair sees setup and
# hold at both
set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/common/late_stages.tcl
load_design conv_tile
load_constraints

# Estimate clock wires as M5, where the global router puts them. The
# platform's default of 51 ohm/um is nearly three times M5's.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# Put a buffer on every data port, so that no port meets logic or more than
# one pin. Placement has left them out, and repair keeps them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# Build the tree. The tool include bounds the skew, so that port registers
# stay near the mean.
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

# Repair setup, then hold with a margin. Hold inside the tile reads a few ps
# worse in flat timing of the engine than alone.
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the repaired tree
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
