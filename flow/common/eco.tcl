# Timing repair on a routed database

# Add the slack of each corner to a summary, each line under a label
proc append_labelled_slack {file label} {
  set summary [open $file a]
  foreach corner {slow fast} {
    puts $summary [format "%s_setup_wns_ps_%s %.1f" $label $corner [worst_slack -max -corner $corner]]
    puts $summary [format "%s_setup_tns_ps_%s %.1f" $label $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%s_hold_wns_ps_%s %.1f" $label $corner [worst_slack -min -corner $corner]]
    puts $summary [format "%s_hold_tns_ps_%s %.1f" $label $corner [total_negative_slack -min -corner $corner]]
  }
  close $summary
}

# Whether any corner misses setup or hold by less than its margin
proc timing_missed {setup_margin hold_margin} {
  foreach corner {slow fast} {
    if {[worst_slack -max -corner $corner] < $setup_margin || [worst_slack -min -corner $corner] < $hold_margin} {
      return 1
    }
  }
  return 0
}

# Master of every placed standard cell, by instance name
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Instances that are new or have another master than before
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Lock every placed cell except the given ones, and return the cells locked
proc lock_cells_except {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Remove the wires of every signal net of the given cells, so that the router
# builds them again
proc destroy_cell_wires {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Remove the wires of every signal and clock net; the global routes stay
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Count the signal and clock nets of two or more pins that have no wire
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

# Router violations that the route stage left, from its summary
proc routed_markers {} {
  set file $::reports/route.summary.rpt
  if {![file exists $file]} {
    error "no route summary $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^router_markers (\d+)$} $text -> markers]} {
    error "no router_markers line in $file"
  }
  return $markers
}

# Time the routed level from its extracted wires, repair it where any corner
# misses setup by less than the setup margin or hold by less than the
# trigger, or where drv_pending returns a count above zero, after drv_script
# in each round, and route the changed nets again. The new cells are placed
# with every other cell held in place, after new_cells_script has run. The
# summary gives the slack before and after and what changed.
proc repair_routed_timing {setup_margin hold_trigger hold_margin top_layer new_cells_script {drv_script {}}
                           {drv_pending {}}} {
  set summary $::reports/eco.summary.rpt
  file delete -force $summary
  extract_wires $::flow_dir/eco_before.spef
  append_labelled_slack $summary before
  report_corner_paths $::reports/eco_before slow 5
  report_corner_paths $::reports/eco_before fast 5

  # Repair in up to two rounds. Each keeps to cells of the same footprint, so
  # that only the nets of new cells need routing again: with resized cells
  # too, the router stopped with 17 violations where the channel between the
  # tile columns meets the north band.
  set added 0
  set resized 0
  set nets 0
  set markers [routed_markers]
  set full_routes 0
  for {set round 1} {$round <= 2 && ([timing_missed $setup_margin $hold_trigger]
                                     || ($drv_pending ne {} && [uplevel #0 $drv_pending] > 0))} {incr round} {
    set before [cell_masters]
    remove_fillers
    uplevel #0 $drv_script
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -match_cell_footprint -verbose
    repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose

    set changed [changed_cells $before]
    uplevel #0 $new_cells_script
    set locked [lock_cells_except $changed]
    detailed_placement
    unlock_cells $locked
    filler_placement [filler_cells]
    check_placement -verbose
    global_connect

    # Route again the nets of the cells that are new or have another footprint
    set moved {}
    foreach inst $changed {
      set name [$inst getName]
      if {![dict exists $before $name]
          || [regsub {_(R|L|SL)$} [dict get $before $name] {}] ne [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
        lappend moved $inst
      }
    }
    set round_nets [destroy_cell_wires $moved]

    # A repair that takes its changes back can still leave their nets
    # without wires (seen on the engine in a second round that changed no
    # cell), so those are routed again too
    set unwired [unwired_nets]
    puts "Round $round: $round_nets nets of changed cells, $unwired nets without wires"
    if {$unwired > 0} {
      set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
      global_route -congestion_report_file $::reports/eco.congestion.rpt
      file delete -force $::reports/eco.drc.rpt
      detailed_route -output_drc $::reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -verbose 1
      set markers [count_router_markers $::reports/eco.drc.rpt]

      # A further call goes on from the last one's wires
      for {set call 2} {$markers > 0 && $call <= 3} {incr call} {
        file delete -force $::reports/eco.drc.rpt
        detailed_route -output_drc $::reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
          -verbose 1
        set markers [count_router_markers $::reports/eco.drc.rpt]
        puts "Detailed route call $call left $markers violations"
      }

      # Where violations remain, route every signal net again from the
      # global routes. Further calls on the engine's routed database stayed at
      # 17 to 28 violations where the channel between the tile columns meets
      # the north band.
      for {set whole 1} {$markers > 0 && $whole <= 2} {incr whole} {
        set destroyed [destroy_signal_wires]
        file delete -force $::reports/eco.drc.rpt
        detailed_route -output_drc $::reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
          -verbose 1
        set markers [count_router_markers $::reports/eco.drc.rpt]
        puts "Routing all $destroyed signal nets again left $markers violations"
        incr full_routes
      }
    }
    extract_wires $::flow_dir/eco.spef
    set round_added [llength [lmap inst $changed { if {[dict exists $before [$inst getName]]} continue; set inst }]]
    incr added $round_added
    incr resized [expr {[llength $changed] - $round_added}]
    incr nets $unwired
    append_labelled_slack $summary round_$round
  }
  append_summary $summary "cells_added $added" "cells_resized $resized" "nets_rerouted $nets" \
    "router_markers $markers" "full_routes $full_routes"

  append_labelled_slack $summary after
  report_corner_paths $::reports/eco_after slow 5
  report_corner_paths $::reports/eco_after fast 5
}
