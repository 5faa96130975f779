# Supply connections

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Write the state of both supplies to PREFIX.supply.rpt: supply pins left
# without a net, and the grid's own connectivity check per net
proc report_supplies {prefix {floorplanning 0}} {
  global_connect
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open_pins < 20} {
          puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_pins
      }
    }
  }
  set report [open $prefix.supply.rpt w]
  puts $report "open_supply_pins $open_pins"
  foreach net {VDD VSS} {
    set options [list -net $net -error_file $prefix.$net.grid_errors.rpt]
    if {$floorplanning} {
      lappend options -floorplanning
    }
    file delete -force $prefix.$net.grid_errors.rpt
    if {[catch {check_power_grid {*}$options} message]} {
      puts $report "grid_$net fail"
      puts "Power grid check of $net failed: $message"
    } else {
      puts $report "grid_$net pass"
    }
  }
  close $report
}

# Write the supply report and stop on any open pin or broken grid
proc check_supplies {prefix} {
  report_supplies $prefix
  foreach line [report_lines $prefix.supply.rpt] {
    lassign $line key value
    if {($key eq "open_supply_pins" && $value != 0) || ([string match grid_* $key] && $value ne "pass")} {
      error "supply check failed: $line"
    }
  }
}
