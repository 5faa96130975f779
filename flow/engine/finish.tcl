# Engine final views

# Read the slow and the fast corner together, tiles by their views of each,
# as in the clock tree stage
set slow_libs $::env(LIB_FILES)
set ::env(LIB_FILES) {}
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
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
set_propagated_clock [all_clocks]

# Check that the rows are full and legal and every supply pin is joined. The
# kit gives no metal density rules, so no metal fill is added.
check_placement -verbose
report_supplies $reports/finish
foreach line [report_lines $reports/finish.supply.rpt] {
  lassign $line key value
  if {($key eq "open_supply_pins" && $value != 0) || ([string match grid_* $key] && $value ne "pass")} {
    error "supply check failed: $line"
  }
}

# Write the database, the DEF and the netlist. The netlist leaves out the
# fillers and taps, which have no logic.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v

# Time the final engine from extracted wires, the tiles by their views. The
# latency reports take in the clock tree inside each tile, as its view gives it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/finish.setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/finish.hold_$corner.rpt
  report_clock_latency -corner $corner -include_internal_latency > $reports/finish.latency_$corner.rpt
}
report_clock_skew > $reports/finish.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish.drv.rpt

# Summarize, with the slack of each corner and the worst clock slew at a
# register. Cells and utilization count the fillers too.
write_summary $reports/finish.summary.rpt final
set summary [open $reports/finish.summary.rpt a]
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
puts $summary "fillers [llength [get_cells -quiet FILLER_*]]"
close $summary
finish_stage
