# Timing of the engine with its tiles by their views, on the listed paths

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set label "$mode $corner"
file mkdir $out
set_thread_count $::env(VIEW_THREADS)
source $::env(PNR_TIMING_HOOK)

# Read one corner's cells and the tile's view of that corner
puts "view timing $label: reading the $corner libraries and the tile's view"
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ENGINE_DB)
read_spef $::env(VIEW_ENGINE_SPEF)

# Constraints of the mode behind the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] listed_paths.tcl]
write_listed_paths $out/$mode.$corner.paths.tsv views $mode $corner
puts [format "view timing %s: setup WNS %.1f ps, hold WNS %.1f ps" $label [worst_slack -max] [worst_slack -min]]
puts "view timing $label: wrote $out/$mode.$corner.paths.tsv"
