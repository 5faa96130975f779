# Abstract and timing views of a level

source flow/common/setup.tcl

# The timing setting of this level's views, if the make rule names one
if {$::env(FLOW_VIEW_TIMING) ne ""} {
  source $::env(FLOW_VIEW_TIMING)
}
source flow/common/parasitics.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set top [$block getName]
set corner $::env(FLOW_CORNER)

# Read the view constraints, which leave the port drivers out
tee -file $reports/$stage.sdc.log [list read_sdc $::env(FLOW_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a routed level from its extracted wires and its built clock tree, an
# earlier one from placement estimates and ideal clocks
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_wires $flow_dir/${top}_$corner.spef
} else {
  estimate_parasitics -placement
}
puts "Writing the $corner view of $top from [expr {$routed ? {extracted wires} : {placement estimates}}]"

# Write the timing view of this corner
write_timing_model -library_name ${top}_$corner -cell_name $top $flow_dir/${top}_$corner.lib

# Write the abstract once, from the session that is given its path. Every
# layer in use is blocked over the die, so the top routes over the level only
# on layers that the level leaves free.
if {[info exists ::env(FLOW_LEF)] && $::env(FLOW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}

report_checks -path_delay min_max -format end -group_path_count 3 > $reports/$stage.checks.rpt
