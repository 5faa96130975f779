# Stage summaries

# Cells, area, thresholds and slack of the loaded design, one figure a line
proc write_summary {file label} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set cells 0
  set taps 0
  set flops 0
  set buffers 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match BUF* $name]} {
      incr buffers
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }

  set summary [open $file w]
  puts $summary "estimate $label"
  puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "setup_failing_endpoints %d" [sta::endpoint_violation_count max]]
  puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $summary [format "hold_failing_endpoints %d" [sta::endpoint_violation_count min]]
  puts $summary "cells $cells"
  puts $summary "taps $taps"
  puts $summary "flops $flops"
  puts $summary "buffers $buffers"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
  close $summary
  set summary [open $file]
  puts [read $summary]
  close $summary
}

# Add lines to a summary
proc append_summary {file args} {
  set summary [open $file a]
  foreach line $args {
    puts $summary $line
  }
  close $summary
}

# Add the setup and hold slack of each corner to a summary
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

# Add the worst clock slew at a register to a summary
proc append_clock_pin_slew {file} {
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  append_summary $file [format "clock_pin_slew_ps %.1f" $slew]
}

# Write the worst setup and hold paths of one corner to PREFIX.setup_CORNER.rpt
# and PREFIX.hold_CORNER.rpt
proc report_corner_paths {prefix corner count} {
  report_checks -corner $corner -path_delay max -group_path_count $count -fields {slew cap fanout} -digits 1 \
    > $prefix.setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count $count -digits 1 > $prefix.hold_$corner.rpt
}
