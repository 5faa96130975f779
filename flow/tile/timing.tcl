# Tile placed timing

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/report.tcl
load_design conv_tile
load_constraints

# Time the placed design at the slow corner, clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/timing.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing.drv.rpt
write_summary $reports/timing.summary.rpt placement

# Estimate the static drop from the M6 pins. Every input toggles on every
# other edge, as under the random data of the dense workload.
set_power_activity -input -activity 0.5
report_power > $reports/timing.power.rpt
set ir [open $reports/timing.ir.rpt w]
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $reports/timing.$net.voltage.csv]
  if {![regexp {Total power\s*:\s*(\S+)} $analysis -> power]
      || ![regexp {Percentage drop\s*:\s*(\S+)} $analysis -> drop]} {
    error "no drop reported for $net"
  }
  puts $ir "power_w_$net $power"
  puts $ir "ir_drop_pct_$net $drop"
}
close $ir

# Route globally for the congestion picture; the routes are not kept
set_routing_layers -signal M2-M6
tee -variable routes {global_route -allow_congestion -verbose}
set log [open $reports/timing.groute.log w]
puts $log $routes
close $log
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> horizontal vertical overflow]} {
  error "no congestion total in the global route report"
}
estimate_parasitics -global_routing
write_summary $reports/timing.summary_groute.rpt global_route
set summary [open $reports/timing.summary_groute.rpt a]
puts $summary "route_overflow $overflow"
close $summary

finish_stage
