# Clock tree and routing steps

# Build the clock tree from LVT buffers, with a BUFx12f at the root, and the
# level's own options from the tool include
proc build_clock_tree {} {
  set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set options {}
  if {[info exists ::env(FLOW_CTS_OPTIONS)]} {
    set options $::env(FLOW_CTS_OPTIONS)
  }
  clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
    {*}$options
}

# Route globally and return the overflow. An overflow stops the stage here,
# before detailed routing.
proc route_globally {congestion_report} {
  tee -variable routes [list global_route -congestion_report_file $congestion_report -verbose]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> horizontal vertical overflow]} {
    error "no congestion total in the global route report"
  }
  puts "Global route overflow $overflow"
  if {$overflow > 0} {
    error "global route overflows by $overflow"
  }
  return $overflow
}

# Check the antenna rules and return the count of nets that break them. The
# kit's LEF gives no antenna rules and no diode cell, so there is nothing to
# repair; the check still runs and must find nothing.
proc check_antenna_rules {report} {
  set antennas [check_antennas -report_file $report]
  if {$antennas > 0} {
    error "$antennas nets break the antenna rules"
  }
  return $antennas
}

# Fillers of every threshold, since each threshold's implant needs its own
proc filler_cells {} {
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  return $fillers
}

# Count the markers in the detailed router's report
proc count_router_markers {report} {
  set markers 0
  foreach line [report_lines $report] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  return $markers
}
