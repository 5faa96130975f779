# Extracted parasitics

# OpenROAD's script of the extraction, run on a DEF of the layout. It gives
# each via layer the resistance of one cut, taken from the kit's RC settings
# (kilo-ohms there, ohms in the database): the technology LEF gives none, so
# the extractor would count every via as a short, and sign-off's extraction
# counts them.
set extraction_script {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  set tech [ord::get_db_tech]
  while {[gets $settings line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $settings
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
}

# Extract the routed wires with OpenROAD's extractor, the one that sign-off
# runs, from a DEF of the layout, and time from the SPEF that it writes.
# The layout tool's own extraction gave the engine's nets of release build 8
# 76.20 pF in all against 69.99 pF by sign-off's (the median net 8% more,
# alike in each of its extraction versions), so the flow read the engine's
# worst setup path 13.7 ps tighter than sign-off (run record "Flow
# extraction as in sign-off"). Timed from an extractor's annotation without
# the SPEF, the tile's clock root had seen a third of the load that the SPEF
# gives.
proc extract_wires {spef} {
  set base [file rootname $spef]
  set name [file tail $base]
  write_def ${base}_wires.def
  set script [open ${base}_extract.tcl w]
  puts $script $::extraction_script
  close $script
  set log $::reports/$name.extract.log
  if {[catch {exec env EXTRACT_DEF=${base}_wires.def EXTRACT_SPEF=$spef \
                openroad -no_init -no_splash -threads $::env(THREADS) -exit ${base}_extract.tcl \
                > $log 2>@1} message]} {
    error "extraction of $name failed, see $log: $message"
  }
  if {![file exists $spef] || [catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
    error "extraction of $name wrote no net, see $log"
  }
  file delete ${base}_wires.def ${base}_extract.tcl
  read_spef $spef
}
