# Engine timing repair on the routed database

set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/supply.tcl
source flow/common/checks.tcl
source flow/common/late_stages.tcl
source flow/common/parasitics.tcl
source flow/common/eco.tcl
source flow/engine/regions.tcl
load_design conv_engine
set ::clock_tree_built 1
load_constraints
read_sdc constraints/engine_scan_ends.sdc
set_propagated_clock [all_clocks]

# Pins over their slew limit in any mode, the trees of scan_en and test_mode
# included, which the functional mode holds constant
proc slew_violators {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  with_output_to_variable report { report_check_types -max_slew -violators }
  set_case_analysis 0 $controls
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc slew_violator_count {} {
  set count [llength [slew_violators]]
  puts "$count pins over their slew limit"
  return $count
}

# Give the driver of every pin over its slew limit the largest buffer of its
# threshold. Sign-off checks slew in every mode, and detailed routing had
# left one net of the scan enable's tree at 476 ps against 320 ps (a BUFx2
# driving 113 um of detoured wire). A full repair of slew and length here
# added 401 buffers and cost 590 ps of setup.
proc size_slow_drivers {} {
  set sized {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} $master -> vt] || [dict exists $sized [get_full_name $cell]]} {
        continue
      }
      replace_cell $cell BUFx12f_ASAP7_75t_$vt
      dict set sized [get_full_name $cell] $master
      puts "Sized [get_full_name $cell] from $master for the slew at $name"
    }
  }
  return [dict size $sized]
}

# Repair an engine that misses setup by less than 30 ps or hold, the tiles by
# their views. The margin dates from a build in which sign-off read rst_n
# into u_psum_egress.credit_q 27.4 ps worse than this stage (-14.5 ps against
# +12.9 ps): it then counted the input budgets from another register near
# the mean clock arrival, 12.3 ps later than the one this run chooses with
# both corners loaded, and its extraction gave the path's five repeaters
# 14.5 ps more. Sign-off now counts from the mean as a number, which this
# session reads 11 to 29 ps tighter at the inputs (run record "Port budgets
# as numbers"); the margin stays so that the layout does not change. New
# cells join the band that they stand in. A pin over its slew limit starts a
# round too, since sign-off fails it even where timing is met.
repair_routed_timing 30 0 5 M7 assign_by_location size_slow_drivers slew_violator_count

check_supplies $reports/eco
save_stage
