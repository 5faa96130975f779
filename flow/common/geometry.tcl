# Geometry helpers

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Snap a coordinate to the track grid of a layer direction
proc snap_to_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Width of a bus on the block's ports, found by name
proc bus_width {bus} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus || [regexp "^${bus}\\\[\[0-9\]+\\\]\$" $name]} {
      incr width
    }
  }
  return $width
}

# Spread wanted positions along one edge onto free tracks. Takes a list of
# {name wanted} pairs and returns {name position} pairs, in track order, no two
# closer than the given spacing.
proc assign_tracks {wanted offset pitch spacing low high} {
  set placed {}
  set last -1e9
  foreach pair [lsort -real -index 1 $wanted] {
    lassign $pair name position
    set position [snap_to_track $position $offset $pitch]
    if {$position < $last + $spacing - 1e-6} {
      set position [snap_to_track [expr {$last + $spacing}] $offset $pitch]
    }
    if {$position < $low} {
      set position [snap_to_track [expr {$low + $pitch}] $offset $pitch]
    }
    lappend placed [list $name $position]
    set last $position
  }
  if {$last > $high} {
    error "pins run past the edge: [lindex $placed end]"
  }
  return $placed
}
