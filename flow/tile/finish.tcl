# Tile final views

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
set_propagated_clock [all_clocks]

# Check that the rows are full and legal and every supply pin is joined. The
# kit gives no metal density rules, so no metal fill is added.
check_placement -verbose
check_supplies $reports/finish

# Write the database, the DEF and the netlist. The netlist leaves out the
# fillers and taps, which have no logic.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v

# Time the final tile from extracted wires
extract_wires $flow_dir/final.spef
foreach corner {slow fast} {
  report_corner_paths $reports/finish $corner 10
  report_clock_latency -corner $corner > $reports/finish.latency_$corner.rpt
}
report_clock_skew > $reports/finish.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish.drv.rpt

# Summarize, with the slack of each corner and the worst clock slew at a
# register. Cells and utilization count the fillers too.
write_summary $reports/finish.summary.rpt final
append_corner_slack $reports/finish.summary.rpt
append_clock_pin_slew $reports/finish.summary.rpt
append_summary $reports/finish.summary.rpt "fillers [llength [get_cells -quiet FILLER_*]]"
finish_stage
