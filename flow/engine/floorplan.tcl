# Engine floorplan

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/engine/regions.tcl
load_design conv_engine
load_constraints

set block [ord::get_db_block]

# Find the tiles and read their size off the abstract
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  error "expected 8 tile instances, found [llength $tiles]: $tiles"
}
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
puts [format "Tile %s is %.3f x %.3f um" [$tile_master getName] $tile_width $tile_height]

# Grid steps for a tile's origin. In x it must fall on sites (0.054) and on
# the M5 tracks of its north and south pins (0.048), in y on rows (0.27) and on
# the M4 tracks of its west and east pins (0.048).
set x_step 0.432
set y_step 2.16
proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# Bump grid
set bump_pitch 60.0
set bump_first 30.0
set least_separation 6.0

proc circular_distance {a b} {
  set distance [expr {abs($a - $b)}]
  return [expr {min($distance, $::bump_pitch - $distance)}]
}

proc least_distance {offsets} {
  set least $::bump_pitch
  for {set i 0} {$i < [llength $offsets]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $offsets]} {incr j} {
      set least [expr {min($least, [circular_distance [lindex $offsets $i] [lindex $offsets $j]])}]
    }
  }
  return $least
}

# Offsets of evenly pitched copies to the bump grid
proc copy_offsets {first pitch count} {
  set offsets {}
  for {set k 0} {$k < $count} {incr k} {
    set position [expr {$first + $k * $pitch - $::bump_first}]
    lappend offsets [expr {$position - floor($position / $::bump_pitch) * $::bump_pitch}]
  }
  return $offsets
}

# Take the widest channel on the grid that is at most 10 um and keeps the
# copies apart on the bump grid, narrowing it a step at a time
proc choose_channel {size step first count} {
  for {set steps [expr {int(floor(10.0 / $step + 1e-9))}]} {$steps * $step >= 8.0} {incr steps -1} {
    set channel [expr {$steps * $step}]
    if {[least_distance [copy_offsets $first [expr {$size + $channel}] $count]] >= $::least_separation} {
      return $channel
    }
  }
  error "no channel of 8 to 10 um keeps $count copies of $size um apart on the bump grid"
}

# Bands around the tile array. The west and north bands are wider than the
# 20 um of the plan: at 20 um the global routes asked for several times the
# tracks there are where the crossbar's lane bus, the west tiles' scan wires
# and the nets between the two bands meet at the north-west corner. At
# 23.76 um, with the tile rows 8.64 um apart, the repaired north band filled
# 70 to 77% of its area east of x = 80 um, and detailed routing left about
# 6,800 violations where the channel between the tile columns meets it.
set west_band [snap_near 25.0 $x_step]
set east_strip [snap_near 5.0 $x_step]
set south_band [snap_near 20.0 $y_step]
set north_band [snap_near 26.0 $y_step]
set channel_x [choose_channel $tile_width $x_step $west_band 2]
set channel_y [choose_channel $tile_height $y_step $south_band 4]

set die_width [expr {$west_band + 2 * $tile_width + $channel_x + $east_strip}]
set die_height [expr {$south_band + 4 * $tile_height + 3 * $channel_y + $north_band}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the tiles, u_tile_R_C with row R from the north and column C from the west
proc tile_x {column} {
  return [expr {$::west_band + $column * ($::tile_width + $::channel_x)}]
}
proc tile_y {row} {
  return [expr {$::south_band + (3 - $row) * ($::tile_height + $::channel_y)}]
}
foreach name $tiles {
  if {![regexp {^u_tile_([0-3])_([01])$} $name -> row column]} {
    error "tile instance $name is not named u_tile_R_C"
  }
  place_macro -macro_name $name -location [list [tile_x $column] [tile_y $row]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Report the outline and each instance's offset to the bump grid
set report [open $reports/floorplan.rpt w]
proc record {line} {
  puts $::report $line
  puts $line
}
record [format "die_um %.3f x %.3f" $die_width $die_height]
record [format "tile_um %.3f x %.3f" $tile_width $tile_height]
record [format "west_band_um %.3f" $west_band]
record [format "north_band_um %.3f" $north_band]
record [format "south_band_um %.3f" $south_band]
record [format "east_strip_um %.3f" $east_strip]
record [format "channel_x_um %.3f" $channel_x]
record [format "channel_y_um %.3f" $channel_y]
set row_offsets [copy_offsets $south_band [expr {$tile_height + $channel_y}] 4]
set column_offsets [copy_offsets $west_band [expr {$tile_width + $channel_x}] 2]
record [format "row_offset_separation_um %.3f" [least_distance $row_offsets]]
record [format "column_offset_separation_um %.3f" [least_distance $column_offsets]]
set pairs {}
foreach name $tiles {
  regexp {^u_tile_([0-3])_([01])$} $name -> row column
  set offset_x [lindex $column_offsets $column]
  set offset_y [lindex $row_offsets [expr {3 - $row}]]
  record [format "bump_offset %s %.3f %.3f" $name $offset_x $offset_y]
  lappend pairs [format "%.3f,%.3f" $offset_x $offset_y]
}
if {[llength [lsort -unique $pairs]] != 8} {
  error "two tile instances share an offset to the bump grid: $pairs"
}

# Rows: cut around the tiles, with taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

# Pins
set pin_length 0.24
set pin_width 0.024
set track_offset 0.012
set track_pitch 0.048
set pin_spacing 0.096
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]

proc place_edge_pins {pins edge} {
  global die_width die_height pin_length pin_width
  foreach pair $pins {
    lassign $pair name position
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length $pin_width] }
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
      south { place_pin -pin_name $name -layer M5 -location [list $position [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
    }
  }
}

# Spread names evenly, centred on a position, at a pitch of whole tracks
proc spread {names centre pitch} {
  set pitch [expr {max($::pin_spacing, round($pitch / $::track_pitch) * $::track_pitch)}]
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  set wanted {}
  set k 0
  foreach name $names {
    lappend wanted [list $name [expr {$first + $k * $pitch}]]
    incr k
  }
  return $wanted
}

proc bus_names {bus} {
  set names {}
  for {set bit 0} {$bit < [bus_width $bus]} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# West edge: the activations at mid-height beside the lane register, the
# weights at the height of the north band, where the loader takes them
set array_middle [expr {([tile_y 3] + [tile_y 0] + $tile_height) / 2}]
set west [spread [concat [bus_names act_data] act_valid act_ready] $array_middle 0.384]
set weights_centre [expr {([tile_y 0] + $tile_height + $die_height) / 2}]
lappend west {*}[spread [concat [bus_names wgt_data] wgt_valid wgt_ready] $weights_centre 0.096]
set west [assign_tracks $west $track_offset $track_pitch $pin_spacing $core_lly $core_ury]
place_edge_pins $west west

# South edge: each partial-sum bit under the pin of the bottom tile that
# feeds its column, so that every column runs straight down
set cols [expr {[bus_width psum_data] / 48}]
set south {}
for {set column 0} {$column < 2} {incr column} {
  set tile [$block findInst u_tile_3_$column]
  for {set bit 0} {$bit < 24 * $cols} {incr bit} {
    set box [[$tile findITerm "psum_out_data\[$bit\]"] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend south [list "psum_data\[[expr {$column * 24 * $cols + $bit}]\]" $x]
  }
}

# Put psum_valid and psum_credit under the west band. Their registers take
# the reset hold, which comes down the band from the north-west corner.
lappend south [list psum_valid [expr {$west_band / 2 - 0.5}]] [list psum_credit [expr {$west_band / 2 + 0.5}]]
set south [assign_tracks $south $track_offset $track_pitch $pin_spacing $core_llx $core_urx]
place_edge_pins $south south

# North edge. The scan ends of the west tiles lie over the west band, which
# leads to their west edges, with the reset and the test mode, whose hold
# logic sits in that corner. Those of the east tiles and of the top's own
# chains lie either side of the clock and the scan enable, over the channel
# between the tile columns, which carries their wires south. The register
# block's port takes the east half.
set chains_per_tile 0
foreach mterm [$tile_master getMTerms] {
  if {[string match "scan_in*" [$mterm getName]]} {
    incr chains_per_tile
  }
}
set west_scan {}
set east_scan {}
set top_scan {}
for {set chain 0} {$chain < [bus_width scan_in]} {incr chain} {
  set tile [expr {$chain / $chains_per_tile}]
  set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$tile >= 8} {
    lappend top_scan {*}$names
  } elseif {$tile % 2 == 1} {
    lappend east_scan {*}$names
  } else {
    lappend west_scan {*}$names
  }
}
set middle_x [expr {[tile_x 1] - $channel_x / 2}]
set north [spread [concat rst_n test_mode $west_scan] [expr {$west_band / 2}] 0.144]
lappend north {*}[spread $east_scan [expr {$middle_x - 1.0 - [llength $east_scan] * 0.048}] 0.096]
lappend north [list clk $middle_x] [list scan_en [expr {$middle_x + 0.5}]]
lappend north {*}[spread $top_scan [expr {$middle_x + 1.5 + [llength $top_scan] * 0.048}] 0.096]

set axi {}
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]]} {
    lappend axi [$bterm getName]
  }
}
set axi [lsort -dictionary $axi]
lappend north {*}[spread $axi [expr {([tile_x 1] + $core_urx) / 2}] 0.48]
set north [assign_tracks $north $track_offset $track_pitch $pin_spacing $core_llx $core_urx]
place_edge_pins $north north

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

# Placement regions along the data flow. The west band is cut at the middle
# of each horizontal channel, so that each tile row's crossbar row registers,
# skew chain, reset and shift registers stay beside it. The ingress and the
# lane register take the middle of the band, where the activations enter.
# The north-west corner, the point of the north band nearest the ingress,
# holds the sequencer, which decides each issue from the ingress's head
# within the cycle, and the reset pipeline with the hold logic behind rst_n
# and test_mode, which reaches the ready and credit registers at both ends of
# the west band within a cycle. The weight loader's two input entries sit
# there too, beside the weight pins: left to follow their loads, their 256
# registers spread over 170 um of the north band, where the clock gate's
# tree reached them up to 54 ps after the mean arrival at SS, over the
# port registers' limit of 45 ps.
set band_east [expr {$west_band - 0.54}]
set north_floor [expr {[tile_y 0] + $tile_height + 0.54}]
set south_ceiling [expr {[tile_y 3] - 0.54}]
set cuts [list $core_ury]
for {set row 1} {$row < 4} {incr row} {
  lappend cuts [expr {[tile_y $row] + $tile_height + $channel_y / 2}]
}
lappend cuts $core_lly
set middle_half 16.0

define_region corner [list $core_llx $north_floor $band_east $core_ury] {
  u_reset_pipeline.rst_q1 u_reset_pipeline.rst_q3 u_reset_pipeline.resetting_q u_layer_sequencer. u_weight_loader.g_entry
}
define_region north [list [expr {$band_east + 0.54}] $north_floor $core_urx $core_ury] {
  u_weight_loader. u_bias_bank. u_tap_table. u_axi_regs.
}
# The south band is cut in three along x. The middle part, from 40 to 160 um,
# holds the deskew of the west tile column's ten columns, 3,480 of the band's
# 4,560 deskew registers, at about 78% fill, so that most of the band's power
# lies under the keep-out of u_tile_3_0 and the hottest spot at 25 um of
# spreading lies beside that keep-out, as the monitor's place requires. The
# west part holds the egress's handshake and credit registers beside their
# pins, the east part the rest of the deskew and the egress. Each egress data
# register then moves into the part over its pin.
set deskew_west 40.0
set deskew_east 160.0
set deskew_prefixes {}
for {set column 0} {$column < 10} {incr column} {
  lappend deskew_prefixes "u_column_deskew.g_col\[$column\]."
}
define_region south_west [list $core_llx $core_lly [expr {$deskew_west - 0.54}] $south_ceiling] {
  u_psum_egress.credit_q u_psum_egress.valid_q u_psum_egress.swap_left_q
}
define_region south_middle [list $deskew_west $core_lly $deskew_east $south_ceiling] $deskew_prefixes
define_region south [list [expr {$deskew_east + 0.54}] $core_lly $core_urx $south_ceiling] {
  u_column_deskew. u_psum_egress.
}
define_region west_middle \
  [list $core_llx [expr {$array_middle - $middle_half}] $band_east [expr {$array_middle + $middle_half}]] {
  u_act_ingress. u_lane_crossbar.lane_ u_lane_crossbar.select_ u_lane_crossbar.u_select_gate
}
for {set row 0} {$row < 4} {incr row} {
  set top [expr {min([lindex $cuts $row], $north_floor - 0.54)}]
  set bottom [expr {max([lindex $cuts [expr {$row + 1}]], $south_ceiling + 0.54)}]
  if {$row == 1} {
    set bottom [expr {$array_middle + $middle_half}]
  }
  if {$row == 2} {
    set top [expr {$array_middle - $middle_half}]
  }
  define_region west_$row [list $core_llx $bottom $band_east $top] [list \
    "u_row_skew.g_tile_row\[$row\]." \
    "u_lane_crossbar.g_tile_row\[$row\]." \
    "u_reset_pipeline.g_tile_row\[$row\]." \
    "u_weight_loader.g_tile_row\[$row\].shift_stage_q"]
}

# Assign the named registers and gates, then the logic between them
assign_named_cells
assign_port_drivers
assign_port_registers psum_data*
assign_input_cone {rst_n test_mode} corner

# Keep the table's lane read, a 16-way AND-OR over its 1,024 lane bits, in the
# north band beside the table. Left to follow its loads, it went to the lane
# register at mid-height and drew all 1,024 bits across the north-west corner,
# which overflowed global routing there; now only the 64-bit select crosses.
assign_register_fanin u_lane_crossbar.select_q north
assign_by_connection
write_region_report $reports/floorplan.regions.rpt
close $report

report_design_area
save_stage
