# Scan insertion

# Swap every DFFHQN for the SDFH of the same drive and threshold. The scan
# flop has the same D, CLK and QN, plus SE and SI; SE joins the scan enable
# port here, SI is left open until the chains are stitched. The kit's scan
# flops have no asynchronous pins, and the RTL has no asynchronous reset.
proc swap_scan_flops {scan_enable report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    dict incr count [$twin getName]
  }
  global_connect

  set report [open $report_file w]
  set total 0
  foreach master [lsort [dict keys $count]] {
    puts $report "$master [dict get $count $master]"
    incr total [dict get $count $master]
  }
  puts $report "scan_flops $total"
  close $report
  puts "Swapped $total flops for scan flops"
  return $total
}

# Follow a clock pin back through clock gates, buffers and inverters to the
# port that drives it
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin has none
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Let the last flop of a chain drive its scan output. The RTL ties the port
# low; a buffer on the port is kept as its driver, a tie cell is removed.
proc drive_scan_output {port net} {
  set block [ord::get_db_block]
  set old [[$block findBTerm $port] getNet]
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set tie [$input getNet]
      $input disconnect
      $input connect $net
      remove_if_unread $tie
      return
    }
    $iterm disconnect
  }
  set bterm [$block findBTerm $port]
  $bterm disconnect
  odb::dbNet_destroy $old
  $bterm connect $net
}

# Remove a net that nothing reads any more, with a tie cell that drove it
proc remove_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch the scan flops of each clock domain into its chains by location.
# The flops of a domain are cut into as many bands as it has chains, north to
# south, with equal counts. A chain starts at the west end of its band, runs
# east along the band's upper half and back west along the lower half, so both
# ends lie on the west edge. Each SDFH stores its input inverted and drives QN,
# so a chain inverts once for every flop. domains: {root_port {chain ..} ..}
proc stitch_chains {domains scan_in scan_out record_file} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set root [clock_root [$inst findITerm CLK]]
      if {![dict exists $domains $root]} {
        error "scan flop [$inst getName] is clocked from '$root', which has no chains"
      }
      dict lappend flops $root $inst
    }
  }

  set record [open $record_file w]
  puts $record "# chain scan_in scan_out length inversions, then the flops from scan_in to scan_out"
  dict for {root chains} $domains {
    set members [dict get $flops $root]
    set located {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend located [list $inst $x $y]
    }
    set located [lsort -integer -decreasing -index 2 $located]
    set count [llength $located]
    set bands [llength $chains]
    set start 0
    for {set band 0} {$band < $bands} {incr band} {
      set size [expr {($count - $start) / ($bands - $band)}]
      set group [lrange $located $start [expr {$start + $size - 1}]]
      incr start $size
      set half [expr {($size + 1) / 2}]
      set upper [lsort -integer -increasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
      set lower [lsort -integer -decreasing -index 1 [lrange $group $half end]]
      set order {}
      foreach item [concat $upper $lower] {
        lappend order [lindex $item 0]
      }

      set chain [lindex $chains $band]
      set previous [port_net "$scan_in\[$chain\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [pin_net [$inst findITerm QN]]
      }
      drive_scan_output "$scan_out\[$chain\]" $previous

      puts $record "chain $chain $scan_in\[$chain\] $scan_out\[$chain\] $size $size"
      foreach inst $order {
        puts $record "  [$inst getName]"
      }
      puts "Chain $chain: $size flops from $root"
    }
  }
  close $record
}
