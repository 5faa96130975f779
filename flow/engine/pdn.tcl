# Engine power grid

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
load_design conv_engine
load_constraints

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]

# Supply nets, tiles included
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps alternate VDD and VSS on a 60 um grid whose first centre is 30 um
# from the south-west corner. M8 and M9 carry pairs of 1.6 um straps on a 6 um
# pitch, VDD 1.5 um before each bump centre and VSS 1.5 um after it, so that
# a bump's 20 um footprint covers three straps of its own net whichever net
# it is. 6 um divides the bump pitch, which keeps every bump column and row
# alike.
set bump_pitch 60.0
set bump_first 30.0
set top_width 1.6
set top_pitch 6.0
set top_spacing [expr {$top_pitch / 2 - $top_width}]
proc top_offset {core_low} {
  set first_vdd [expr {$::bump_first - $::top_pitch / 4}]
  set first_vdd [expr {$first_vdd - floor(($first_vdd - $::top_width / 2 - $core_low) / $::top_pitch) * $::top_pitch}]
  return [expr {$first_vdd - $::top_width / 2 - $core_low}]
}
set m9_offset [top_offset $core_llx]
set m8_offset [top_offset $core_lly]

# M7 pairs run over tiles and bands on the same pitch, at the widest strap
# the layer allows, and leave most of its tracks to signals
set m7_width 0.544
set m7_spacing [expr {$top_pitch / 2 - $m7_width}]

# The bands and channels carry the tile's own lower grid: followpins on M1
# and M2, M5 and M6 pairs at the kit's stock widths
set m5_width 0.12
set m5_spacing 0.3
set m5_pitch 4.32
set m6_width 0.288
set m6_spacing 0.3
set m6_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $top_pitch \
  -offset 1.5 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset

# Vias. Those above M6 get wider cut pitches: pdngen's own arrays break the
# kit's V6 spacing and the wide-strap rule between M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 straps to the M7 straps that cross them
define_pdn_grid -name tiles -macro -cells conv_tile -voltage_domains CORE -starts_with POWER \
  -grid_over_boundary -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# Report where the straps lie against the bumps
set report [open $reports/pdn.rpt w]
puts $report [format "m9_vdd_first_centre_um %.3f" [expr {$core_llx + $m9_offset + $top_width / 2}]]
puts $report [format "m8_vdd_first_centre_um %.3f" [expr {$core_lly + $m8_offset + $top_width / 2}]]
puts $report [format "top_pitch_um %.3f" $top_pitch]
puts $report [format "top_width_um %.3f" $top_width]
puts $report [format "m7_width_um %.3f" $m7_width]
close $report

report_supplies $reports/pdn 1
save_stage
