# Synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow-corner libraries and the cell views
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Figures of the layout estimate that the level sets (help set_layout_estimate)
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with lower levels as black boxes
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
link_design $top

# Keep the clock gates that the RTL places, each inside the clock_gate wrapper.
# A gate whose enable turns out constant would otherwise go.
set gates [get_cells -quiet -hierarchical *u_icg]
puts "Keeping [llength $gates] clock gates"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
# Write the inner stages for the equivalence check, when the flow asks
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)] && [string is true -strict $::env(SYNTH_STAGES)]} {
  file delete -force $out/stages
  set stage_options [list -stages $out/stages]
}
synthesize -effort $effort {*}$stage_options
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v

# Count cells, flops and thresholds
set cells 0
set flops 0
set gates 0
set boxes 0
set area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    incr boxes
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[regexp {^ICG} $master]} {
    incr gates
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr by_vt($vt)
  }
}
set summary [open $out/synth_counts.txt w]
puts $summary "design $top"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "black_boxes $boxes"
puts $summary [format "area_um2 %.2f" $area]
foreach vt {R L SL} {
  puts $summary [format "cells_%s %d" $vt $by_vt($vt)]
}
puts $summary [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $by_vt(SL) / $cells : 0.0}]]
close $summary
puts [read [open $out/synth_counts.txt]]
