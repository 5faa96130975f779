# Tile scan chains

source flow/common/setup.tcl
source flow/common/geometry.tcl
source flow/common/scan.tcl
load_design conv_tile
load_constraints

# The tile has one clock, so every chain starts from clk
set chains {}
for {set k 0} {$k < [bus_width scan_in]} {incr k} {
  lappend chains $k
}
stitch_chains [dict create clk $chains] scan_in scan_out $flow_dir/scan_chains.txt

save_stage
