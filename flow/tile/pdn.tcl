# Tile power grid

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/supply.tcl
load_design conv_tile
load_constraints

set block [ord::get_db_block]
set cols [expr {[bus_width wgt_in_data] / 8}]
set rows [bus_width act_in_valid]
set core [$block getCoreArea]
set cell_width [expr {[microns [$core dx]] / $cols}]
set cell_height [expr {[microns [$core dy]] / $rows}]

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps follow the cell grid: four M5 pairs over every column and two M6
# pairs across every row, evenly spaced, so that rails at the core's edges are
# as close to a strap as those inside. Most of the drop is in the single-cut
# via stacks from the M2 rails up to M5, so the M5 pitch sets it; at four pairs
# a column the placed tile drops about 0.33% at 21 mW. The widths and spacings
# are the kit's stock ones, whose V4 and V5 arrays match the deck's cut rules.
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set m5_pitch [expr {$cell_width / 4}]
set m6_pitch [expr {$cell_height / 2}]
set m5_offset [expr {($m5_pitch - 2 * $m5_width - $m5_spacing) / 2}]
set m6_offset [expr {($m6_pitch - 2 * $m6_width - $m6_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

report_supplies $reports/pdn 1
save_stage
