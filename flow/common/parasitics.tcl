# Extracted parasitics

# Give each via layer the resistance of one cut, taken from the kit's RC
# settings (kilo-ohms there, ohms in the database). The technology LEF gives
# none, so the extractor would count every via as a short, and sign-off's
# extraction counts them.
proc set_via_resistance {} {
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  set tech [ord::get_db_tech]
  while {[gets $settings line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $settings
}

# Extract the routed wires, write them to SPEF and time from the file read
# back. Timed from the extractor's own annotation, the tile's clock root saw a
# third of the load that the SPEF gives, and its clock-to-output arcs came
# out about 50 ps short.
proc extract_wires {spef} {
  set_via_resistance
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
