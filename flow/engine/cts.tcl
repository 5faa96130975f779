# Engine clock tree

# Read the slow and the fast corner together, tiles by their views of each, so
# that repair sees setup and hold at both
set fast_libs $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/common/report.tcl
source flow/common/late_stages.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints

# Estimate clock wires as M5, as in the tile. Signals reach M7, which is all
# that the tiles leave free over them; the clock keeps to M4 to M7.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Put a buffer on every data port, so that no port meets logic or more than
# one pin, and let each buffer join the band it stands in
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
assign_by_location
detailed_placement

# Put a clock buffer before each tile clock pin that the tree reaches more
# than 15 ps before the tiles' median, by the late arrival at the slow
# corner. With the skew bound at 20 ps the tree
# still clocked u_tile_3_0 31 ps before the median, and flat timing found its
# partial-sum outputs to the column deskew registers below it holding 11 ps
# short of the tile's 25 ps hold budget at SS.
proc align_tile_clocks {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [get_pins u_tile_*/clk] {
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set sorted [lsort -real -index 1 $arrivals]
  set count [llength $sorted]
  set median [expr {([lindex $sorted [expr {($count - 1) / 2}] 1] + [lindex $sorted [expr {$count / 2}] 1]) / 2.0}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added {}
  foreach entry $sorted {
    lassign $entry name arrival
    set lead [expr {$median - $arrival}]
    puts [format "Clock of %s at %.1f ps, %.1f ps before the tiles' median" $name $arrival $lead]
    if {$lead <= 15} {
      continue
    }
    set tile [string range $name 0 end-4]
    set iterm [[$block findInst $tile] findITerm clk]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "${tile}_clock_delay"]
    set delayed [odb::dbNet_create $block "${tile}_clock_delayed"]
    $delayed setSigType CLOCK
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set box [$iterm getBBox]
    $buffer setLocation [expr {[$box xMin] - [dbu 1.0]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  global_connect
  puts "Delayed the clocks of [llength $added] tiles"
  return $added
}

# Clock each clock gate whose own registers the tree reaches more than 30 ps
# after the mean arrival of the top's core registers from the clock net of
# the nearest gate of its group (gates whose names differ only in their
# indices) that would bring them within 30 ps of the mean, by the late
# arrival at the slow corner. The tree of the layout with 8.64 um channels
# fed the bias bank's beat 3 gate 87 ps after the beat gate beside it and the
# gates of columns 0 to 2 about 70 ps after the other columns', so sign-off
# found their registers up to 70 ps after the mean arrival of the port
# registers (limit 45.5 ps).
proc align_gate_clocks {} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]
        && [regexp {^(.*\.)[^.]+\.[^.]+$} [$inst getName] -> prefix]} {
      dict set gates $prefix $inst
    }
  }

  # Mean arrival of the core registers, and the latest of each gate's own
  set sum 0.0
  set count 0
  set latest [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICGx* [$master getName]] || [$inst findITerm CLK] eq "NULL"
        || [string match u_axi_regs.* [$inst getName]]} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    set name [$inst getName]
    set prefix [string range $name 0 [string last . $name]]
    if {[dict exists $gates $prefix] && (![dict exists $latest $prefix] || $arrival > [dict get $latest $prefix])} {
      dict set latest $prefix $arrival
    }
  }
  set mean [expr {$sum / $count}]

  # Group the gates, each with its clock arrival and its registers' lead
  set groups [dict create]
  dict for {prefix inst} $gates {
    if {![dict exists $latest $prefix]} {
      continue
    }
    regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]} group
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    dict lappend groups $group [list $inst $arrival [expr {[dict get $latest $prefix] - $mean}]]
  }
  set moved 0
  dict for {group members} $groups {
    foreach member $members {
      lassign $member inst arrival late
      if {$late <= 30} {
        continue
      }
      lassign [$inst getLocation] x y
      set nearest ""
      foreach other $members {
        lassign $other other_inst other_arrival
        set expected [expr {$late - ($arrival - $other_arrival)}]
        if {$other_inst eq $inst || abs($expected) > 30} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $least} {
          set nearest $other_inst
          set least $distance
          set shift [expr {$arrival - $other_arrival}]
        }
      }
      if {$nearest eq ""} {
        puts [format "No gate of %s brings the registers of %s within 30 ps (%.1f ps late)" $group [$inst getName] $late]
        continue
      }
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [[$nearest findITerm CLK] getNet]
      puts [format "Clocked %s from the net of %s, %.1f um away: its registers %.1f ps after the mean, %.1f ps earlier now" \
        [$inst getName] [$nearest getName] [microns $least] $late $shift]
      incr moved
    }
  }
  puts [format "Clocked %d gates from an earlier gate's net; core registers' mean arrival %.1f ps" $moved $mean]
  return $moved
}

# Build both trees. The tiles' clock pins are sinks, and the tree counts the
# insertion delay that their timing view gives, so that a tile's registers are
# clocked with the top's. The tool include bounds the skew and lets a tree end
# later where paths into it would otherwise miss hold: built alone, the
# register block's tree ended about 190 ps before the core's.
build_clock_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[align_gate_clocks]} {
  estimate_parasitics -placement
}
if {[llength [align_tile_clocks]]} {
  assign_by_location
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew > $reports/cts.skew_tree.rpt
write_summary $reports/cts.summary_tree.rpt clock_tree

# Read the constraints again, now that the port budgets can count from the
# tree's mean arrival
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, setup, then hold with a margin. New cells join the
# band they were put in before legalization.
repair_design
repair_timing -setup -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
assign_by_location
detailed_placement
optimize_mirroring
check_placement -verbose
write_region_report $reports/cts.regions.rpt

# Report the repaired trees
estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $reports/cts.latency_$corner.rpt
  report_corner_paths $reports/cts $corner 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt
write_summary $reports/cts.summary.rpt clock_tree_repaired
append_corner_slack $reports/cts.summary.rpt
append_clock_pin_slew $reports/cts.summary.rpt

report_supplies $reports/cts
save_stage
