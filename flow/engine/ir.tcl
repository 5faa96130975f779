# Engine static drop estimate

source flow/common/setup.tcl
source flow/common/geometry.tcl
load_design conv_engine
load_constraints

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# The platform gives M8 and M9 no resistance; take the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Workload estimate: half the nets of the top toggle each cycle, and each
# tile draws the power given to the stage, measured on the placed tile with
# the same activity plus an allowance for its clock tree
set activity 0.5
set tile_power [expr {$::env(FLOW_TILE_POWER_MW) / 1000.0}]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
estimate_parasitics -placement
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  }
}
report_power > $reports/ir.power.rpt

# Bumps: VDD and VSS alternate on a 60 um grid whose first centre is 30 um
# from the south-west corner, VDD where the sum of the indices is even. Each
# feeds the M9 straps under its 20 um footprint.
set supply $::env(FLOW_SUPPLY_V)
set bump_pitch 60.0
set bump_first 30.0
set bump_size 20.0
foreach net {VDD VSS} {
  set sources [open $reports/ir.$net.bumps w]
  for {set i 0} {$bump_first + $i * $bump_pitch - $bump_size / 2 < $die_width} {incr i} {
    for {set j 0} {$bump_first + $j * $bump_pitch - $bump_size / 2 < $die_height} {incr j} {
      if {(($i + $j) % 2 == 0) == ($net eq "VDD")} {
        puts $sources [format "%.3f, %.3f, %.1f, %.3f" \
          [expr {$bump_first + $i * $bump_pitch}] [expr {$bump_first + $j * $bump_pitch}] \
          $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
      }
    }
  }
  close $sources
}

# Solve each rail, then find the worst drop at each tile's supply pins
set report [open $reports/ir.rpt w]
puts $report [format "supply_v %.3f" $supply]
puts $report [format "tile_power_mw %.1f" $::env(FLOW_TILE_POWER_MW)]
puts $report [format "activity %.2f" $activity]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports/ir.$net.bumps -voltage_file $reports/ir.$net.voltage.csv
  set worst [dict create]
  set csv [open $reports/ir.$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set inst [string trim [lindex $fields 0]]
    if {[lsearch -exact $tiles $inst] < 0} {
      continue
    }
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $worst $inst] || $drop > [dict get $worst $inst]} {
      dict set worst $inst $drop
    }
  }
  close $csv
  if {[dict size $worst] != [llength $tiles]} {
    error "the $net solution gives voltages for [dict size $worst] of [llength $tiles] tiles"
  }
  foreach inst [lsort $tiles] {
    set drop [dict get $worst $inst]
    puts $report [format "%s %s drop_mv %.2f drop_pct %.2f" $net $inst [expr {1000 * $drop}] [expr {100 * $drop / $supply}]]
  }
}
close $report
set report [open $reports/ir.rpt]
puts [read $report]
close $report

finish_stage
