# Engine synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow-corner libraries, the tile's timing view last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL. Without a view the tile is a black box with its RTL's ports.
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
link_design $top

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Keeping [llength $gates] clock gates"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v

# Sort the clocked cells into the two clock domains
set domain [dict create]
foreach clock {core_clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}

# Count the top's own cells, leaving out the tiles
set boxes_found 0
set cells 0
set area 0.0
set gates 0
array set flops {core_clk 0 axi_clk 0 none 0}
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact $::env(SYNTH_BLACKBOXES) $master] >= 0} {
    incr boxes_found
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^ICG} $master]} {
    incr gates
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    set name [get_full_name $cell]
    if {[dict exists $domain $name]} {
      incr flops([dict get $domain $name])
    } else {
      incr flops(none)
    }
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr by_vt($vt)
  }
}

set summary [open $out/synth_counts.txt w]
puts $summary "design $top"
puts $summary "blocks $boxes_found"
puts $summary "cells $cells"
puts $summary "flops [expr {$flops(core_clk) + $flops(axi_clk) + $flops(none)}]"
puts $summary "flops_core_clk $flops(core_clk)"
puts $summary "flops_axi_clk $flops(axi_clk)"
puts $summary "flops_unclocked $flops(none)"
puts $summary "clock_gates $gates"
puts $summary [format "area_um2 %.2f" $area]
foreach vt {R L SL} {
  puts $summary [format "cells_%s %d" $vt $by_vt($vt)]
}
puts $summary [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $by_vt(SL) / $cells : 0.0}]]
close $summary
set summary [open $out/synth_counts.txt]
puts [read $summary]
close $summary

# A flop that neither clock reaches cannot be put on a chain
if {$flops(none) > 0} {
  error "$flops(none) flops are clocked by neither core_clk nor axi_clk"
}
