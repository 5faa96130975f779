# Engine clock tree

# Read the slow and the fast corner together, tiles by their views of each, so
# that repair sees setup and hold at both. The common setup reads a single
# corner, so it is given no libraries here.
set slow_libs $::env(LIB_FILES)
set ::env(LIB_FILES) {}
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/engine/regions.tcl
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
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

# Build both trees from LVT buffers, with a BUFx12f at each root. The tiles'
# clock pins are sinks, and the tree counts the insertion delay that their
# timing view gives, so that a tile's registers are clocked with the top's.
# The tool include bounds the skew and lets a tree end later where paths into
# it would otherwise miss hold: built alone, the register block's tree ended
# about 190 ps before the core's.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_options {}
if {[info exists ::env(FLOW_CTS_OPTIONS)]} {
  set cts_options $::env(FLOW_CTS_OPTIONS)
}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
  {*}$cts_options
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

estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $reports/cts.latency_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/cts.setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports/cts.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt
write_summary $reports/cts.summary.rpt clock_tree_repaired

# Add the slack of each corner and the worst clock slew at a register
set summary [open $reports/cts.summary.rpt a]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $summary [format "clock_pin_slew_ps %.1f" $slew]
close $summary
report_supplies $reports/cts
save_stage
