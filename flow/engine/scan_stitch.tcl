# Engine scan chains

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/scan.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints

# Read the top's chain counts of each domain from the package. The tiles'
# chains come first on the scan ports, then the core domain's, then the AXI
# domain's.
set package [open rtl/conv_pkg.sv]
set text [read $package]
close $package
foreach name {CORE_SCAN_CHAINS AXI_SCAN_CHAINS} {
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "no value for $name in the package"
  }
  set count($name) $value
}
set first 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match "scan_in*" [[$iterm getMTerm] getName]]} {
        incr first
      }
    }
  }
}
set core_chains {}
for {set k 0} {$k < $count(CORE_SCAN_CHAINS)} {incr k} {
  lappend core_chains [expr {$first + $k}]
}
set axi_chains {}
for {set k 0} {$k < $count(AXI_SCAN_CHAINS)} {incr k} {
  lappend axi_chains [expr {$first + $count(CORE_SCAN_CHAINS) + $k}]
}
if {[lindex [concat $core_chains $axi_chains] end] != [bus_width scan_in] - 1} {
  error "the package's chains do not end on the last scan port"
}
puts "Core chains [lindex $core_chains 0] to [lindex $core_chains end], AXI chains $axi_chains"

# Cut flops into compact groups of the given sizes by halving the longer side
# of their box, each half taking the sizes of its half of the list
proc split_groups {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set half [expr {[llength $sizes] / 2}]
  set count 0
  foreach size [lrange $sizes 0 [expr {$half - 1}]] {
    incr count $size
  }
  set sorted [lsort -integer -index $index $items]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$count - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
    [split_groups [lrange $sorted $count end] [lrange $sizes $half end]]]
}

# Order a group row by row from south to north, turning at the end of each
# row, so that the chain ends at the north side of its group
proc snake {group} {
  set rows [dict create]
  foreach item $group {
    dict lappend rows [lindex $item 2] $item
  }
  set order {}
  set east 1
  foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 0]
    }
    set east [expr {!$east}]
  }
  return $order
}

# Take for each port the free flop nearest to it, ports in order along the
# edge, and return {chain flop ..} with the flops taken out of the list
# named by located
proc take_nearest {port chains located_name} {
  upvar $located_name located
  set block [ord::get_db_block]
  set ports {}
  foreach chain $chains {
    set box [[lindex [[$block findBTerm "$port\[$chain\]"] getBPins] 0] getBBox]
    lappend ports [list $chain [$box xMin] [$box yMin]]
  }
  set taken [dict create]
  foreach entry [lsort -integer -index 1 $ports] {
    lassign $entry chain pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach item $located {
      set distance [expr {abs([lindex $item 1] - $pin_x) + abs([lindex $item 2] - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict set taken $chain [lindex $located $best 0]
    set located [lreplace $located $best $best]
  }
  return $taken
}

# Stitch the flops of one clock tree into its chains. Each chain starts and
# ends on the free flops nearest its scan ports on the north edge: timing
# reads the scan input of a flop in every mode, so the ports' paths must be
# short, while the hops between flops have the whole cycle. The rest are cut
# into compact groups of equal count, one a chain, so that the wires to the
# groups spread over the die. Each SDFH stores its input inverted and drives
# QN, so a chain inverts once for every flop.
proc stitch_domain {root chains record} {
  set block [ord::get_db_block]
  set located {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $root} {
      lassign [$inst getLocation] x y
      lappend located [list $inst $x $y]
    }
  }
  set count [llength $located]
  set bands [llength $chains]
  if {$count < 3 * $bands} {
    error "$count flops on $root are too few for $bands chains"
  }

  set first [take_nearest scan_in $chains located]
  set last [take_nearest scan_out $chains located]
  set outputs {}
  foreach chain $chains {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    lappend outputs [list $chain [$box xMin]]
  }
  set outputs [lsort -integer -index 1 $outputs]

  # Sizes that differ by one flop at most, then the groups, given to the
  # chains from west to east
  set rest [llength $located]
  set sizes {}
  for {set band 0} {$band < $bands} {incr band} {
    lappend sizes [expr {($rest + $band) / $bands}]
  }
  set groups {}
  foreach group [split_groups $located $sizes] {
    set x 0
    foreach item $group {
      incr x [lindex $item 1]
    }
    lappend groups [list [expr {$x / [llength $group]}] $group]
  }
  set groups [lsort -integer -index 0 $groups]

  foreach output $outputs entry $groups {
    set chain [lindex $output 0]
    set order [concat [list [dict get $first $chain]] [snake [lindex $entry 1]] [list [dict get $last $chain]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net [$inst findITerm QN]]
    }
    drive_scan_output "scan_out\[$chain\]" $previous

    set length [llength $order]
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $length"
    foreach inst $order {
      puts $record "  [$inst getName]"
    }
    puts "Chain $chain: $length flops from $root"
  }
}

# Take off the port buffers and tie cells that hold the top's scan outputs
# low in the RTL, so that each chain's last flop drives its port straight
set block [ord::get_db_block]
foreach chain [concat $core_chains $axi_chains] {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set tie [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      remove_if_unread $tie
    }
  }
}

set record [open $flow_dir/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inversions, then the flops from scan_in to scan_out"
stitch_domain clk $core_chains $record
stitch_domain axi_aclk $axi_chains $record
close $record

# Every scan flop must now be on a chain
set open_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr open_inputs
    }
  }
}
if {$open_inputs > 0} {
  error "$open_inputs scan flops are on no chain"
}

save_stage
