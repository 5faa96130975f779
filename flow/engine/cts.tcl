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

# Insertion delay of the tile's slow view at a clock slew, from the table of
# its latest clock tree path
proc tile_insertion {slew} {
  set path [lsearch -inline -glob $::env(LIB_FILES) */conv_tile_SS.lib]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]
      || ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index]} {
    error "no clock tree path table in $path"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {double($slew - $low) / ($high - $low)}]
  return [expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
}

# Late clock arrival of a register, or nothing for cells that are no core register
proc register_arrival {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICGx* [$master getName]] || [$inst findITerm CLK] eq "NULL"
      || [string match u_axi_regs.* [$inst getName]]} {
    return ""
  }
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Mean late clock arrival of the top's core registers
proc core_register_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set arrival [register_arrival $inst]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Mean late clock arrival of the top's registers that launch into a tile's data
# inputs or capture its data outputs, and their count
proc neighbour_mean {tile} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $tile/*] {
    if {[regexp {^(clk|scan_|rst_n)} [get_property $pin lib_pin_name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set sum 0.0
  set count 0
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                  [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set name [get_full_name $cell]
    set clock [get_pins -quiet $name/CLK]
    if {$name eq "" || $clock eq "" || [string match ICGx* [get_property $cell ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $clock arrival_max_rise]}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# Lead of a tile's registers on a reference, by its clock pin and its view
proc tile_lead {tile reference} {
  set pin [get_pins $tile/clk]
  expr {$reference - [get_property $pin arrival_max_rise] - [tile_insertion [get_property $pin slew_max_rise]]}
}

# Ungated nets of the core clock's tree beside a point: {net arrival
# distance}, nearest first
proc clock_nets_near {x y reach} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*_clk [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest <= $reach} {
      lappend found [list $net [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise] $nearest]
    }
  }
  lsort -integer -index 2 $found
}

# Clock every tile's registers within 5 ps of the top's registers that its data
# pins meet (of the top's core mean for a tile that meets fewer than 16), by
# the late arrival at the slow corner and the insertion delay of its slow view.
# Each tile is fed through one or two delay buffers from the nearest clock net
# of the tree that is early enough, the buffers' cells picked by the timer.
# The tree of the layout with 8.64 um channels clocked the top's registers 5 to
# 21 ps after the tiles, and that of a layout with the tile views written one
# by one clocked two tiles 40 ps after them; flat timing missed the tiles'
# budgets both ways.
proc align_tile_clocks {} {
  set ::tile_delay_count 0
  set block [ord::get_db_block]
  set masters {}
  foreach name {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
                BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    lappend masters [[ord::get_db] findMaster $name]
  }
  set core_mean [core_register_mean]
  set added {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set tile [$inst getName]
    lassign [neighbour_mean $tile] reference count
    if {$count < 16} {
      set reference $core_mean
    }
    set lead [tile_lead $tile $reference]
    puts [format "Clock of %s: registers %.1f ps before the %.1f ps of %d neighbouring registers" $tile $lead $reference $count]
    if {abs($lead) <= 5} {
      continue
    }

    # Try the five nearest nets that arrive 8 to 60 ps before the pin should
    set iterm [$inst findITerm clk]
    set original [$iterm getNet]
    set box [$iterm getBBox]
    set target [expr {[get_property [get_pins $tile/clk] arrival_max_rise] + $lead}]
    set feeds {}
    foreach entry [clock_nets_near [$box xMin] [$box yMin] [dbu 60.0]] {
      lassign $entry net arrival
      if {$arrival >= $target - 60 && $arrival <= $target - 8 && [llength $feeds] < 5} {
        lappend feeds $net
      }
    }
    set best [list $original {} $lead]
    foreach feed $feeds {
      set chain {}
      set source $feed
      set result inf
      for {set index 0} {$index < 2 && $result > 5} {incr index} {
        set name "${tile}_clock_delay_[incr ::tile_delay_count]"
        set buffer [odb::dbInst_create $block [lindex $masters 0] $name]
        set delayed [odb::dbNet_create $block "${name}_net"]
        $delayed setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $delayed
        $iterm connect $delayed
        $buffer setLocation [expr {[$box xMin] - [dbu 1.0] - $index * [dbu 2.0]}] [$box yMin]
        $buffer setPlacementStatus PLACED

        # Keep the cell that brings the registers nearest the reference
        set chosen ""
        foreach master $masters {
          $buffer swapMaster $master
          estimate_parasitics -placement
          set trial [tile_lead $tile $reference]
          if {$chosen eq "" || abs($trial) < abs($result_of_chosen)} {
            set chosen $master
            set result_of_chosen $trial
          }
        }
        $buffer swapMaster $chosen
        set result $result_of_chosen
        lappend chain [list $buffer $delayed]
        set source $delayed
      }
      puts [format "  from %s through %d buffers: %.1f ps" [$feed getName] [llength $chain] $result]
      if {abs($result) < abs([lindex $best 2])} {
        foreach link [lindex $best 1] {
          lassign $link buffer delayed
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delayed
        }
        set best [list $feed $chain $result]
      } else {
        foreach link $chain {
          lassign $link buffer delayed
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delayed
        }
      }

      # Put the best chain back in place
      $iterm disconnect
      set links [lindex $best 1]
      if {[llength $links]} {
        $iterm connect [lindex $links end 1]
      } else {
        $iterm connect [lindex $best 0]
      }
      estimate_parasitics -placement
    }
    foreach link [lindex $best 1] {
      lappend added [lindex $link 0]
    }
    puts [format "Clocked %s from %s through %d buffers: registers %.1f ps before the reference" \
      $tile [[lindex $best 0] getName] [llength [lindex $best 1]] [lindex $best 2]]
  }
  global_connect
  puts "Added [llength $added] tile clock buffers"
  return $added
}

# Place the tree's root beside the clock pin. The tree builder can put it
# where its first branch begins, and in the layout with 8.64 um channels it
# stood in the south band, 225 um from the pin, which drove that wire with a
# slew of 142 ps.
proc place_clock_root {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  foreach iterm [[$port getNet] getITerms] {
    set root [$iterm getInst]
    lassign [$root getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    puts [format "Clock root %s stands %.1f um from the clock pin" [$root getName] [microns $distance]]
    if {$distance > [dbu 20.0]} {
      set core [$block getCoreArea]
      $root setLocation [$pin_box xMin] [expr {[$core yMax] - [[$root getMaster] getHeight]}]
      $root setPlacementStatus PLACED
      puts "Moved [$root getName] beside the clock pin"
      return 1
    }
  }
  return 0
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

# Build both trees. The tiles' clock pins are sinks, whose insertion delay the
# tree takes from their timing view. The tool include bounds the skew and lets a tree end
# later where paths into it would otherwise miss hold: built alone, the
# register block's tree ended about 190 ps before the core's.
build_clock_tree
set_propagated_clock [all_clocks]
if {[place_clock_root]} {
  assign_by_location
  detailed_placement
}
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
