# Engine global placement

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints
set_routing_layers -signal M2-M7

# Follow a register's output through buffers and inverters to the first
# tile pin that it reaches
proc follow_to_block_pin {iterm} {
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          return $load
        }
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Bias registers over the columns that they feed. Flat timing of the routed
# engine found the north tiles' psum_in pins up to 402 ps after the tile's
# mean clock arrival against a budget of 210 ps, because placement had put
# the bias registers up to 120 um from their pins. Fenced regions over the
# pins did not route, so the registers are placed before global placement,
# without a fence: each active bias register, found by following its output
# to the tile pin that it feeds, goes into the north band above that pin,
# and the column's clock gate above them. With the shadow registers placed
# over the columns too, the band's lower half filled, the tap table and the
# register block moved west, and the table's lane read to the crossbar's
# select register missed setup by 44 to 81 ps after global routing.
proc place_bias_over_pins {} {
  set block [ord::get_db_block]
  set band [lindex [[$block findRegion north] getBoundaries] 0]
  set floor [$band yMin]
  set west [expr {[$band xMin] + [dbu 1.08]}]
  set east [expr {[$band xMax] - [dbu 1.08]}]
  set row [dbu 0.27]
  set slot [dbu 2.214]
  set moved {}
  set gates [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_bias_bank\.g_col\[(\d+)\]\.active_q\[(\d+)\]} $name -> column bit]} {
      continue
    }
    set pin [follow_to_block_pin [$inst findITerm QN]]
    if {$pin eq ""} {
      error "bias register $name reaches no tile pin"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    # Six rows of four registers across the column, every second row left
    # to the band's other cells, and clear of the band's ends, where the
    # corner's cells meet it
    set width [[$inst getMaster] getWidth]
    set x [expr {$pin_x - $width / 2 + round(($bit % 4 - 1.5) * $slot)}]
    set x [expr {min(max($x, $west), $east - $width)}]
    $inst setLocation $x [expr {$floor + (2 + 2 * ($bit / 4)) * $row}]
    lappend moved $inst
    dict lappend gates $column $pin_x
  }
  # Each column's clock gate over the middle of its pins, between the rows
  dict for {column xs} $gates {
    set gate [$block findInst "u_bias_bank.g_col\\\[$column\\\].u_active_gate.u_icg"]
    if {$gate eq "NULL"} {
      error "no clock gate for bias column $column"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    $gate setLocation $x [expr {$floor + 14 * $row}]
    lappend moved $gate
  }
  puts "Placed [llength $moved] bias registers and clock gates over their columns"
  return $moved
}

# The west band's row registers that drive the west tiles' activation pins
# go to the band's east edge, level with their pins, three columns deep. Flat
# timing found their paths to the pins 210 to 290 ps after the tile's mean
# clock arrival against 210 ps, up to 90 ps of it on wires inside the band.
proc place_rows_at_pins {} {
  set block [ord::get_db_block]
  set row [dbu 0.27]
  set step [dbu 1.458]
  set moved {}
  foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {$region eq "NULL" || ![string match west_* [$region getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      continue
    }
    set pin [follow_to_block_pin $output]
    if {$pin eq "" || ![string match act_in_* [[$pin getMTerm] getName]]} {
      continue
    }
    set box [$pin getBBox]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 / $row) * $row}]
    set edge [[lindex [$region getBoundaries] 0] xMax]
    set column [expr {[llength $moved] % 3}]
    set x [expr {$edge - [[$inst getMaster] getWidth] - $column * $step}]
    $inst setLocation $x $y
    lappend moved $inst
  }
  puts "Placed [llength $moved] row registers beside the activation pins"
  return $moved
}

# A buffer or inverter between a row register and its activation pin that
# also feeds other cells gets a copy for those cells, so that the one beside
# the pin drives the pin alone. Flat timing found the valid mark of array
# row 7 at 313.6 ps after u_tile_1_0's mean clock arrival against 210 ps: its
# inverter also fed the reset gate of row 8's mark register, 34 um south
# across the lane register's region, and placement had put it beside that
# gate. Holding it at the pin instead made it drive the long wire (370.3 ps).
# This runs after global placement, so that the placement of every other cell
# stays as it was: the copy takes the cell's place and region, and the cell
# moves to the row above its register and into its region, where detailed
# placement legalizes it.
proc split_pin_drivers {registers} {
  set block [ord::get_db_block]
  set row [dbu 0.27]
  set copies 0
  foreach reg $registers {
    set qn [$reg findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
      continue
    }
    foreach load [[$qn getNet] getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$load isOutputSignal] || !([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set pins {}
      set others {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend pins $iterm
        } else {
          lappend others $iterm
        }
      }
      if {![llength $pins] || ![llength $others]} {
        continue
      }
      set name "pin_split_$copies"
      set copy [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_y"]
      [$copy findITerm [[$load getMTerm] getName]] connect [$load getNet]
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $net
      }
      set region [$inst getRegion]
      if {$region ne "NULL"} {
        $region removeInst $inst
        $region addInst $copy
      }
      if {[$reg getRegion] ne "NULL"} {
        [$reg getRegion] addInst $inst
      }
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lassign [$reg getLocation] x y
      $inst setLocation $x [expr {$y + $row}]
      puts "  [$inst getName] drives [[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName] alone, $name its [llength $others] other loads"
      incr copies
    }
  }
  global_connect
  puts "Copied $copies drivers of activation pins for their other loads"
}

# Spread each region's cells over its band, weighting the nets of late paths,
# with the registers beside the tile pins held in place. Placement changes no
# cells here: its buffers, which join no region, filled the lane register's
# region twice over, so buffers are left to the repairs after the chains are
# stitched. Detailed placement legalizes the held registers later.
set bias_registers [place_bias_over_pins]
set row_registers [place_rows_at_pins]
set pin_registers [concat $bias_registers $row_registers]
foreach inst $pin_registers {
  $inst setPlacementStatus FIRM
}
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density 0.6 -random_seed $::env(PLACE_SEED)
foreach inst $pin_registers {
  $inst setPlacementStatus PLACED
}
split_pin_drivers $row_registers
write_region_report $reports/global_place.regions.rpt

estimate_parasitics -placement
report_tns
report_wns
report_design_area
report_supplies $reports/global_place 1
save_stage
