# Flow checks

# Lines of a report file, or an error naming the report that is missing
proc report_lines {file} {
  if {![file exists $file]} {
    error "missing report $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Write the legality of every macro: placed, inside the core, on the
# manufacturing grid and clear of the others
proc report_macros {file} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set report [open $file w]
  puts $report "macros [llength $macros]"
  foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {![$inst isPlaced]} {
      lappend faults unplaced
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults outside_core
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      lappend faults off_grid
    }
    foreach other $macros {
      if {$other ne $inst && [$box overlaps [$other getBBox]]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    if {[llength $faults] == 0} {
      puts $report "macro [$inst getName] legal"
    } else {
      puts $report "macro [$inst getName] illegal [join $faults {, }]"
    }
  }
  close $report
}

# Judge the reports of a level. Each failed or missing item is printed, and the
# check ends in an error if there is any.
proc judge_reports {reports sdc_stages} {
  set faults {}

  # Constraints that match nothing or fail to apply
  foreach stage $sdc_stages {
    if {[catch {report_lines $reports/$stage.sdc.log} lines]} {
      lappend faults $lines
      continue
    }
    foreach line $lines {
      if {[regexp {WARNING|ERROR} $line]} {
        lappend faults "constraints, $stage: $line"
      }
    }
  }

  # Unconstrained endpoints and other gaps in the constraints
  if {[catch {report_lines $reports/checks.setup.rpt} lines]} {
    lappend faults $lines
  } else {
    foreach line $lines {
      if {[string match Warning* $line]} {
        lappend faults "check_setup: $line"
      }
    }
  }

  # Supplies
  if {[catch {report_lines $reports/checks.supply.rpt} lines]} {
    lappend faults $lines
  } else {
    set seen 0
    foreach line $lines {
      lassign $line key value
      switch -glob $key {
        open_supply_pins {
          incr seen
          if {$value != 0} {
            lappend faults "supply: $value supply pins without a net"
          }
        }
        grid_* {
          incr seen
          if {$value ne "pass"} {
            lappend faults "supply: $key $value"
          }
        }
      }
    }
    if {$seen < 3} {
      lappend faults "supply: report $reports/checks.supply.rpt is incomplete"
    }
  }

  # Macros
  if {[catch {report_lines $reports/checks.macros.rpt} lines]} {
    lappend faults $lines
  } else {
    if {![string match "macros *" [lindex $lines 0]]} {
      lappend faults "macros: report $reports/checks.macros.rpt has no count"
    }
    foreach line $lines {
      if {[string match "* illegal *" $line]} {
        lappend faults "macros: $line"
      }
    }
  }

  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] flow checks failed"
  }
  puts "PASS constraints, supplies and macros"
}
