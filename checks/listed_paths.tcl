# Listed paths for comparing view-based and flat timing

# Each entry: name, then the pins that the path ends at or passes. A tile pin
# is an endpoint where the tile is read by its view and a point passed where
# it is read flat, so "into" pins end the path in one and are passed in the
# other. "from" pins are tile outputs, passed in both.
set ::listed_paths {
  scan_out_ports      {to_ports scan_out*}
  scan_in_u_tile_0_0  {into u_tile_0_0 scan_in*}
  scan_in_u_tile_3_1  {into u_tile_3_1 scan_in*}
  psum_in_u_tile_0_0  {into u_tile_0_0 psum_in_data*}
  wgt_in_u_tile_0_0   {into u_tile_0_0 wgt_in_data*}
  act_in_u_tile_1_0   {into u_tile_1_0 act_in_*}
  act_3_0_to_3_1      {from u_tile_3_0 act_out_* into u_tile_3_1 act_in_*}
  psum_1_0_to_2_0     {from u_tile_1_0 psum_out_data* into u_tile_2_0 psum_in_data*}
  psum_out_u_tile_3_1 {from u_tile_3_1 psum_out_data*}
  psum_data_ports     {to_ports psum_data*}
  act_ready_port      {to_ports act_ready}
  axi_rdata_ports     {to_ports axi_rdata*}
}

# Options of find_timing_paths for an entry, with the tiles read flat or by
# their views (side flat or views)
proc listed_path_options {side spec} {
  set options {}
  set words $spec
  while {[llength $words]} {
    set words [lassign $words kind]
    switch $kind {
      to_ports {
        set words [lassign $words pattern]
        lappend options -to [get_ports $pattern]
      }
      into {
        set words [lassign $words tile pattern]
        lappend options [expr {$side eq "views" ? "-to" : "-through"}] [get_pins $tile/$pattern]
      }
      from {
        set words [lassign $words tile pattern]
        lappend options -through [get_pins $tile/$pattern]
      }
      default {
        error "unknown path part $kind in $spec"
      }
    }
  }
  return $options
}

# Worst slack of an entry's paths in ps, or none where it has no path
proc listed_path_slack {side spec delay} {
  set worst none
  foreach path_end [find_timing_paths {*}[listed_path_options $side $spec] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write the setup and hold slack of every listed path
proc write_listed_paths {file side mode corner} {
  set stream [open $file w]
  puts $stream "path\tmode\tcorner\tside\tsetup_ps\thold_ps"
  foreach {name spec} $::listed_paths {
    set setup [listed_path_slack $side $spec max]
    set hold [listed_path_slack $side $spec min]
    puts $stream [join [list $name $mode $corner $side $setup $hold] \t]
  }
  close $stream
}
