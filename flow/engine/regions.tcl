# Engine placement regions

# Prefixes of the instance names that each region takes, by region name
set ::region_prefixes [dict create]

proc define_region {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box llx lly urx ury
  odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  dict set ::region_prefixes $name $prefixes
  puts [format "Region %s: %.2f %.2f %.2f %.2f" $name $llx $lly $urx $ury]
}

# Standard cells that placement moves: no taps, no blocks
proc movable_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]}]
}

# Put every cell whose name starts with a prefix into that prefix's region.
# Where several match, the longest prefix wins, so that a register named for
# its tile row leaves the band of its unit. Names are compared without the
# escapes that the netlist puts before brackets.
proc assign_named_cells {} {
  set block [ord::get_db_block]
  set assigned 0
  foreach inst [$block getInsts] {
    if {![movable_cell $inst] || [$inst getRegion] ne "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set best ""
    set best_length 0
    dict for {region prefixes} $::region_prefixes {
      foreach prefix $prefixes {
        set length [string length $prefix]
        if {$length > $best_length && [string equal -length $length $prefix $name]} {
          set best $region
          set best_length $length
        }
      }
    }
    if {$best ne ""} {
      [$block findRegion $best] addInst $inst
      incr assigned
    }
  }
  puts "Assigned $assigned cells to regions by name"
}

# Put each cell left over, which synthesis named by number, into the region
# of the cells that it drives, so that a multiplexer tree sits beside the
# register it feeds. A cell whose loads have no region yet waits for a later
# pass, and where no pass makes progress, the cells that drive it count too.
# Nets of many pins (clocks, resets, scan enable) say nothing about where a
# cell belongs and are skipped.
proc neighbour_votes {inst with_drivers max_pins} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driving [$iterm isOutputSignal]
    if {!$driving && !$with_drivers} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $max_pins} {
      continue
    }
    foreach other $pins {
      if {[$other getInst] eq $inst} {
        continue
      }
      set region [[$other getInst] getRegion]
      if {$region ne "NULL"} {
        dict incr votes [$region getName]
      }
    }
  }
  return $votes
}

proc assign_by_connection {{max_pins 32}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    if {[movable_cell $inst] && [$inst getRegion] eq "NULL"} {
      lappend open $inst
    }
  }
  set total [llength $open]
  set with_drivers 0
  for {set pass 0} {$pass < 200 && [llength $open] > 0} {incr pass} {
    set decided {}
    set left {}
    foreach inst $open {
      set votes [neighbour_votes $inst $with_drivers $max_pins]
      if {[dict size $votes] == 0} {
        lappend left $inst
        continue
      }
      set best ""
      set most 0
      dict for {region count} $votes {
        if {$count > $most} {
          set best $region
          set most $count
        }
      }
      lappend decided [list $inst $best]
    }
    # Assign after the pass, so that the order of the cells does not matter
    foreach pair $decided {
      lassign $pair inst region
      [$block findRegion $region] addInst $inst
    }
    set open $left
    if {[llength $decided] > 0} {
      set with_drivers 0
    } elseif {$with_drivers} {
      break
    } else {
      set with_drivers 1
    }
  }
  # Let the cells on wide nets only follow those nets
  set left {}
  foreach inst $open {
    set votes [neighbour_votes $inst 1 1000000]
    set best ""
    set most 0
    dict for {region count} $votes {
      if {$count > $most} {
        set best $region
        set most $count
      }
    }
    if {$best eq ""} {
      lappend left $inst
    } else {
      [$block findRegion $best] addInst $inst
    }
  }
  set open $left

  puts "Assigned [expr {$total - [llength $open]}] of $total cells to regions by their neighbours"
  foreach inst [lrange $open 0 9] {
    puts "  no region for [$inst getName] ([[$inst getMaster] getName])"
  }
  return [llength $open]
}

# Cells, area and fill of each region
proc write_region_report {file} {
  set block [ord::get_db_block]
  set area [dict create]
  set count [dict create]
  set free_area 0.0
  set free_count 0
  foreach inst [$block getInsts] {
    if {![movable_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set region [$inst getRegion]
    if {$region eq "NULL"} {
      set free_area [expr {$free_area + $cell_area}]
      incr free_count
      continue
    }
    set name [$region getName]
    dict incr count $name
    if {![dict exists $area $name]} {
      dict set area $name 0.0
    }
    dict set area $name [expr {[dict get $area $name] + $cell_area}]
  }
  set report [open $file w]
  puts $report [format "%-12s %8s %12s %12s %6s" region cells cell_um2 region_um2 fill]
  foreach region [$block getRegions] {
    set name [$region getName]
    set box [lindex [$region getBoundaries] 0]
    set box_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set cells [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    set used [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
    puts $report [format "%-12s %8d %12.1f %12.1f %5.1f%%" $name $cells $used $box_area [expr {100.0 * $used / $box_area}]]
  }
  puts $report [format "%-12s %8d %12.1f" free $free_count $free_area]
  close $report
  set report [open $file]
  puts [read $report]
  close $report
}

# Region of every cell that has one, by name, to restore after cells are
# replaced
proc record_regions {} {
  set regions [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      dict set regions [$inst getName] [$region getName]
    }
  }
  return $regions
}

proc restore_regions {regions} {
  set block [ord::get_db_block]
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getRegion] eq "NULL" && [dict exists $regions $name]} {
      [$block findRegion [dict get $regions $name]] addInst $inst
      incr restored
    }
  }
  puts "Returned $restored cells to their regions"
}

# Put each cell without a region that stands inside a region's box into that
# region. Repairs place their buffers between driver and loads, so this keeps
# them in the band where they were put; those in the channels stay free.
proc assign_by_location {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set assigned 0
  set free 0
  foreach inst [$block getInsts] {
    if {![movable_cell $inst] || [$inst getRegion] ne "NULL" || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set found ""
    foreach entry $boxes {
      lassign $entry region llx lly urx ury
      if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
        set found $region
        break
      }
    }
    if {$found eq ""} {
      incr free
    } else {
      $found addInst $inst
      incr assigned
    }
  }
  puts "Assigned $assigned new cells to the regions they stand in, $free stay outside"
}

# Put the logic between the given ports and the registers they reach into a
# region. The last gate before each register stays out, to go with its
# register, and so does a gate that drives an output port, with all behind
# it: test_mode holds the handshake outputs low at their pins, and those
# gates belong beside the pins and the registers that they gate.
proc assign_input_cone {ports region_name} {
  set block [ord::get_db_block]
  set region [$block findRegion $region_name]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set assigned 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[$iterm isOutputSignal] || [dict exists $seen $name] || ![movable_cell $inst]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      set drives_port 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
          set drives_port 1
        }
      }
      if {$drives_port} {
        continue
      }
      set feeds_register 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        lappend nets [$output getNet]
        foreach load [[$output getNet] getITerms] {
          if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isSequential]} {
            set feeds_register 0
          }
        }
      }
      if {!$feeds_register && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr assigned
      }
    }
  }
  puts "Assigned $assigned cells behind $ports to $region_name"
}

# Put the logic that feeds the named registers, back to the registers and
# ports it starts from, into a region, so that a wide read stays beside the
# register bank it reads and only its result travels
proc assign_register_fanin {prefix region_name} {
  set block [ord::get_db_block]
  set region [$block findRegion $region_name]
  set nets {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string equal -length [string length $prefix] $prefix $name] || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set assigned 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $seen $name] || ![movable_cell $inst] || [$master isSequential]
          || [string match ICG* [$master getName]] || [$inst getRegion] ne "NULL"} {
        continue
      }
      dict set seen $name 1
      $region addInst $inst
      incr assigned
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  puts "Assigned $assigned cells in front of $prefix to $region_name"
}

# Put each gate that drives an output port into the region nearest the pin.
# These are the gates that hold the handshake outputs low under test_mode,
# and the tie cells of constant outputs; by their connections alone they
# would follow the test_mode net to the north-west corner.
proc assign_port_drivers {} {
  set block [ord::get_db_block]
  set assigned 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || ![movable_cell $inst] || [$master isSequential]} {
        continue
      }
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set nearest ""
      set least 0
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
          set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
          if {$nearest eq "" || $dx + $dy < $least} {
            set nearest $region
            set least [expr {$dx + $dy}]
          }
        }
      }
      set old [$inst getRegion]
      if {$old ne "NULL"} {
        $old removeInst $inst
      }
      $nearest addInst $inst
      incr assigned
    }
  }
  puts "Assigned $assigned gates that drive output ports to the regions at their pins"
}

# Put each register that drives an output port of the pattern, through the
# gate that drives the pin, into that gate's region, which is the region
# nearest the pin (assign_port_drivers)
proc assign_port_registers {pattern} {
  set block [ord::get_db_block]
  set assigned 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isOutputSignal] || [$gate getRegion] eq "NULL"} {
        continue
      }
      set region [$gate getRegion]
      foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          set inst [$driver getInst]
          if {![$driver isOutputSignal] || ![movable_cell $inst] || ![[$inst getMaster] isSequential]} {
            continue
          }
          set old [$inst getRegion]
          if {$old ne $region} {
            if {$old ne "NULL"} {
              $old removeInst $inst
            }
            $region addInst $inst
            incr assigned
          }
        }
      }
    }
  }
  puts "Moved $assigned registers that drive $pattern into the regions of their pin drivers"
}
