# Engine routing

# Read the slow and the fast corner together, as in the clock tree stage
set slow_libs $::env(LIB_FILES)
set ::env(LIB_FILES) {}
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/engine/regions.tcl
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
load_design conv_engine
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Per-corner slack lines for a summary
proc append_corner_slack {file} {
  set summary [open $file a]
  foreach corner {slow fast} {
    puts $summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
    puts $summary [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
  }
  close $summary
}

# Route globally on M2 to M7, the clock on M4 to M7. M8 and M9 carry the
# supply alone, and over the tiles only M7 is free. An overflow stops the
# stage here, before detailed routing.
set_routing_layers -signal M2-M7 -clock M4-M7
tee -variable routes {global_route -congestion_report_file $reports/route.congestion.rpt -verbose}
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> horizontal vertical overflow]} {
  error "no congestion total in the global route report"
}
puts "Global route overflow $overflow"
if {$overflow > 0} {
  error "global route overflows by $overflow"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/route.setup_groute.rpt
write_summary $reports/route.summary_groute.rpt global_route
append_corner_slack $reports/route.summary_groute.rpt
set summary [open $reports/route.summary_groute.rpt a]
puts $summary "route_overflow $overflow"
close $summary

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

# The kit's LEF gives no antenna rules and no diode cell, so there is
# nothing to repair; the check still runs and must find nothing
set antennas [check_antennas -report_file $reports/route.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

# Fill every gap in the rows before detailed routing, so that the router
# sees the fillers. Each threshold's implant needs fillers of its own.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

file delete -force $reports/route.drc.rpt
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
report_supplies $reports/route
save_stage

# Count the router's markers
set markers 0
foreach line [report_lines $reports/route.drc.rpt] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}

# Time the routed engine from extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/route.setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports/route.hold_$corner.rpt
}
report_clock_skew > $reports/route.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route.drv.rpt
write_summary $reports/route.summary.rpt detailed_route
append_corner_slack $reports/route.summary.rpt
set summary [open $reports/route.summary.rpt a]
puts $summary "route_overflow $overflow"
puts $summary "antenna_nets $antennas"
puts $summary "router_markers $markers"
puts $summary "fillers [llength [get_cells -quiet FILLER_*]]"
close $summary
