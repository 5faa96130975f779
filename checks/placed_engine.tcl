# Placed engine netlist and estimated parasitics

# Read the libraries, which set the units of the parasitics
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_INPUT)

# Estimate the wires from the placement, on the engine's signal layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7
puts "placed engine: estimating parasitics of $::env(PLACED_INPUT)"
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)

# Write the netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
puts "placed engine: wrote $::env(PLACED_NETLIST) and $::env(PLACED_SPEF)"
