# Final timing of one sign-off mode at one corner

source flow/common/setup.tcl
source $::env(PNR_TIMING_HOOK)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
tee -file $reports/$stage.sdc.log [list read_sdc $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# Report the worst paths and the slack figures of the mode
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
set summary [open $reports/$stage.summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary
finish_stage
