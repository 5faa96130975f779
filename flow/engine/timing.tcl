# Engine placed timing

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/report.tcl
load_design conv_engine
load_constraints
set_routing_layers -signal M2-M7

# Time the placed engine at the slow corner, tiles by their timing view and
# clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/timing.setup.rpt
report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 1 \
  > $reports/timing.endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing.drv.rpt
write_summary $reports/timing.summary.rpt placement

# Route globally for the congestion picture; the routes are not kept
global_route -allow_congestion -congestion_report_file $reports/timing.congestion.rpt
estimate_parasitics -global_routing
write_summary $reports/timing.summary_groute.rpt global_route

finish_stage
