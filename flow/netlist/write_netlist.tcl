# Netlist of a placed level

read_db $::env(NETLIST_INPUT)

# Leave out taps, fillers and decaps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
puts "Wrote $::env(NETLIST_OUTPUT) without [llength $physical] physical-only masters"
