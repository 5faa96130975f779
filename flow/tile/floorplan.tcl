# Tile floorplan

source flow/common/setup.tcl
source flow/common/geometry.tcl
load_design conv_tile
load_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Read the array's shape off the ports
set cols [expr {[bus_width wgt_in_data] / 8}]
set rows [bus_width act_in_valid]
set chains [bus_width scan_in]
puts "Tile of $rows rows x $cols columns, $chains scan chains"

# Sum the cell area as placement will see it, each flop already swapped for
# its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Size the core from the cell area, twice as wide as tall
set utilization 0.58
set core_area [expr {$cell_area / $utilization}]
set row_height 0.27
set site_width 0.054
set margin 1.08

# Choose the height. Each of the four tile rows must sit at its own offset to
# the 60 um bump grid, judged here with the widest channel allowed (10 um).
# The engine floorplan picks its own channel and keeps the offsets apart
# again. Heights step by 2.16 um so that rows and M4 tracks both repeat on the
# tile edge.
set bump_pitch 60.0
set channel 10.0
set least_separation 6.0
set height_step 2.16
set ideal_height [expr {sqrt($core_area / 2.0) + 2 * $margin}]

proc bump_offsets {height} {
  set offsets {}
  for {set row 0} {$row < 4} {incr row} {
    lappend offsets [expr {fmod($row * ($height + $::channel), $::bump_pitch)}]
  }
  return $offsets
}

proc offset_separation {offsets} {
  set least $::bump_pitch
  foreach a $offsets {
    foreach b $offsets {
      if {$a == $b} {
        continue
      }
      set distance [expr {abs($a - $b)}]
      set distance [expr {min($distance, $::bump_pitch - $distance)}]
      set least [expr {min($least, $distance)}]
    }
  }
  return $least
}

set die_height {}
set base [expr {round($ideal_height / $height_step)}]
for {set step 0} {$step < 20 && $die_height eq ""} {incr step} {
  foreach candidate [list [expr {$base + $step}] [expr {$base - $step}]] {
    set height [expr {$candidate * $height_step}]
    if {[offset_separation [bump_offsets $height]] >= $least_separation} {
      set die_height $height
      break
    }
  }
}
if {$die_height eq ""} {
  error "no tile height near $ideal_height um keeps the rows apart on the bump grid"
}

# Fit the width to the area, in steps of 0.432 um (sites and M5 tracks), and
# keep the two tile columns at different offsets too
set core_height [expr {$die_height - 2 * $margin}]
set width_step 0.432
set die_width [expr {ceil(($core_area / $core_height + 2 * $margin) / $width_step) * $width_step}]
while {[offset_separation [list 0.0 [expr {fmod($die_width + $channel, $bump_pitch)}]]] < $least_separation} {
  set die_width [expr {$die_width + $width_step}]
}
set core_width [expr {$die_width - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Report the outline and the offsets of the stacked rows
set report [open $reports/floorplan.rpt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts $report [format "tile_pitch_um %.3f x %.3f" [expr {$die_width + $channel}] [expr {$die_height + $channel}]]

# Offsets of the eight instances to the bump grid, relative to u_tile_3_0
set seen {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 2} {incr column} {
    set x [expr {fmod($column * ($die_width + $channel), $bump_pitch)}]
    set y [expr {fmod((3 - $row) * ($die_height + $channel), $bump_pitch)}]
    set offset [format "%.2f %.2f" $x $y]
    if {$offset in $seen} {
      error "u_tile_${row}_$column repeats a bump offset ($offset)"
    }
    lappend seen $offset
    puts $report "u_tile_${row}_${column}_bump_offset_um $offset"
  }
}

# Cell grid. Row 0 is north, column 0 west.
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]
set cell_width [expr {$core_width / $cols}]
set cell_height [expr {$core_height / $rows}]
proc column_centre {j} {
  return [expr {$::core_llx + ($j + 0.5) * $::cell_width}]
}
proc row_centre {i} {
  return [expr {$::core_ury - ($i + 0.5) * $::cell_height}]
}

# Pins. M4 carries the west and east pins, M5 the north and south ones, with a
# free track between neighbours.
set track_offset 0.012
set track_pitch 0.048
set pin_spacing 0.096
set pin_length 0.24
set pin_width 0.024

proc place_edge_pins {pins edge} {
  global die_width die_height pin_length pin_width
  foreach pair $pins {
    lassign $pair name position
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length $pin_width] }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $position] -pin_size [list $pin_length $pin_width] }
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
      south { place_pin -pin_name $name -layer M5 -location [list $position [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
    }
  }
}

# Spread a group of pins evenly over the middle of a span
proc spread {names centre span} {
  set count [llength $names]
  set pitch [expr {max($::pin_spacing, floor(0.8 * $span / $count / $::track_pitch) * $::track_pitch)}]
  set first [expr {$centre - ($count - 1) * $pitch / 2}]
  set wanted {}
  set k 0
  foreach name $names {
    lappend wanted [list $name [expr {$first + $k * $pitch}]]
    incr k
  }
  return $wanted
}

# Activations: each row's byte, valid and swap at that row's height
set west {}
for {set i 0} {$i < $rows} {incr i} {
  set names {}
  for {set b 0} {$b < 8} {incr b} {
    lappend names "act_in_data\[[expr {8 * $i + $b}]\]"
  }
  lappend names "act_in_valid\[$i\]" "act_in_swap\[$i\]"
  lappend west {*}[spread $names [row_centre $i] [expr {$cell_height / 2}]]
}

# Scan ports: chain k runs through the k-th band of rows from the north, out
# and back, so both of its ends are on the west edge at that band
set chain_height [expr {$core_height / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set top [expr {$core_ury - $k * $chain_height}]
  lappend west [list "scan_in\[$k\]" [expr {$top - 0.15 * $chain_height}]]
  lappend west [list "scan_out\[$k\]" [expr {$top - 0.85 * $chain_height}]]
}

# Clock, reset and scan enable at mid-height, where the clock tree starts
set middle [expr {($core_lly + $core_ury) / 2}]
lappend west [list clk $middle] [list rst_n [expr {$middle + 0.5}]] [list scan_en [expr {$middle - 0.5}]]

set west [assign_tracks $west $track_offset $track_pitch $pin_spacing $core_lly $core_ury]
place_edge_pins $west west

# East pins mirror the west ones, so a row runs straight across the channel
set east {}
foreach pair $west {
  lassign $pair name position
  if {[regsub {^act_in_} $name act_out_ twin]} {
    lappend east [list $twin $position]
  }
}
place_edge_pins $east east

# Partial sums and weights: each column's bits over that column
set north {}
for {set j 0} {$j < $cols} {incr j} {
  set names {}
  for {set b 0} {$b < 24} {incr b} {
    lappend names "psum_in_data\[[expr {24 * $j + $b}]\]"
  }
  for {set b 0} {$b < 8} {incr b} {
    lappend names "wgt_in_data\[[expr {8 * $j + $b}]\]"
  }
  lappend north {*}[spread $names [column_centre $j] $cell_width]
}

# The shift enable reaches every column's gate; it enters at the west end
lappend north [list wgt_in_shift [expr {$core_llx + $pin_spacing}]]

set north [assign_tracks $north $track_offset $track_pitch $pin_spacing $core_llx $core_urx]
place_edge_pins $north north

# South pins at exactly the x of their north twins
set south {}
foreach pair $north {
  lassign $pair name position
  if {[regsub {^(psum|wgt)_in_data} $name {\1_out_data} twin]} {
    lappend south [list $twin $position]
  }
}
place_edge_pins $south south

# Every port must have a pin now
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "Unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

# Keep-out for the monitor, centred where the thermal estimate places it in the
# tile's own frame and snapped outwards to sites and rows
set keepout_x 62.91
set keepout_y 25.38
set half 5.0
set keepout [list \
  [expr {$core_llx + floor(($keepout_x - $half - $core_llx) / $site_width) * $site_width}] \
  [expr {$core_lly + floor(($keepout_y - $half - $core_lly) / $row_height) * $row_height}] \
  [expr {$core_llx + ceil(($keepout_x + $half - $core_llx) / $site_width) * $site_width}] \
  [expr {$core_lly + ceil(($keepout_y + $half - $core_lly) / $row_height) * $row_height}]]
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]

# Block placement there, and routing on M1 to M4
odb::dbBlockage_create $block [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
}

# Cut the rows around the keep-out, so that rails and taps stop at its edges.
# The rows that only touch it are cut too, because their rail on the shared
# edge lies under the routing blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [dbu $keepout_ury] || [$box yMax] < [dbu $keepout_lly]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set site_dbu [$site getWidth]
  odb::dbRow_destroy $row
  set left_sites [expr {([dbu $keepout_llx] - $x0) / $site_dbu}]
  set right_start [dbu $keepout_urx]
  set right_sites [expr {($x1 - $right_start) / $site_dbu}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left_sites $site_dbu
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_dbu
  }
}
close $report

# Well taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

report_design_area
save_stage
