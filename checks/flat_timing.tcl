# Flat timing of the engine with its tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set label "$mode $corner"
file mkdir $out
set_thread_count $::env(FLAT_THREADS)
source $::env(PNR_TIMING_HOOK)

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "none"}
}

# Read one corner's cells
puts "flat timing $label: reading the $corner libraries"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the engine over the tile's netlist
puts "flat timing $label: linking $::env(FLAT_ENGINE_NETLIST) over $::env(FLAT_TILE_NETLIST)"
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design conv_engine
set tiles [lsort [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "conv_tile"} continue
  get_full_name $cell
}]]
if {[llength $tiles] != 8} {
  error "the engine holds [llength $tiles] tile instances, not 8"
}

# Read the parasitics, the tile's once for each instance. A doctored copy can
# stand in for one instance (FLAT_SPEF_OVERRIDES: instance, file).
puts "flat timing $label: parasitics of the engine from $::env(FLAT_ENGINE_SPEF)"
read_spef $::env(FLAT_ENGINE_SPEF)
set overrides [expr {[info exists ::env(FLAT_SPEF_OVERRIDES)] ? $::env(FLAT_SPEF_OVERRIDES) : {}}]
foreach tile $tiles {
  set spef $::env(FLAT_TILE_SPEF)
  if {[dict exists $overrides $tile]} {
    set spef [dict get $overrides $tile]
    puts "flat timing $label: $tile takes the test parasitics $spef"
  }
  read_spef -path $tile $spef
}

# Mean clock arrival at each instance's registers, midway between early and
# late of the rising edge, in ps. Read off report_arrival, because the pin
# properties mix in data arriving through the clock gates' enables.
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  dict lappend register_pins [string range $name 0 [string first / $name]-1] $pin
}
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2.0}]
  }
  return none
}

# Mean clock arrival of the engine's port budgets: the mean of the top's own
# registers, leaving out the tiles' registers and the clock gates, as the
# engine's run counts it with its tiles by their views. The engine's
# constraints take it as a number when this proc exists.
proc top_clock_mean {clock} {
  set clock [get_clocks $clock]
  set name [get_name $clock]
  if {![info exists ::clock_tree_built]} {
    return 0.0
  }
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string first / [get_full_name $cell]] >= 0} continue
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    set arrival [clock_arrival $pin $name]
    if {$arrival ne "none"} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if {![dict size $arrivals]} {
    error "no top register is clocked by $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  puts [format "flat timing %s: %s budgets count from %.1f ps, the mean of %d top registers" \
    $::label $name $mean [dict size $arrivals]]
  return $mean
}

# Constraints of the mode. Behind the engine's tree every clock propagates;
# before it, clocks stay ideal and the tiles' trees count for nothing.
puts "flat timing $label: constraints $::env(FLAT_SDC), clocks $::env(FLAT_CLOCKS)"
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Count the nets that drive loads without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} continue
  # Tie cells and other constant drivers need none
  if {![catch {get_property [lindex $pins 0] arrival_max} arrival] && [finite $arrival] eq "none"} continue
  set net [get_nets -quiet -of_objects $pins]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts "flat timing $label: [llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 4]"

# Whole-design slack
puts "flat timing $label: timing every path"
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/$mode.$corner.hold.rpt
set summary [list \
  setup_wns [finite [worst_slack -max]] setup_tns [finite [total_negative_slack -max]] \
  setup_violators [sta::endpoint_violation_count max] \
  hold_wns [finite [worst_slack -min]] hold_tns [finite [total_negative_slack -min]] \
  hold_violators [sta::endpoint_violation_count min] \
  unannotated [llength $unannotated]]

proc register_clocks {tile} {
  set clocks {}
  set count 0
  set sum 0.0
  set pins [expr {[dict exists $::register_pins $tile] ? [dict get $::register_pins $tile] : {}}]
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_name $clock] [get_property $clock period]
      set arrival [clock_arrival $pin [get_name $clock]]
      if {$arrival eq "none"} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clocked register in $tile"
  }
  list [expr {$sum / $count}] $count $clocks
}

# Arrival at an input: the latest and earliest at the loads inside the
# instance, which adds the short wire from the pin to the first cell
proc input_arrivals {tile port} {
  set late "none"
  set early "none"
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/$port] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    foreach edge {rise fall} {
      set value [finite [get_property $pin arrival_max_$edge]]
      if {$value ne "none" && ($late eq "none" || $value > $late)} { set late $value }
      set value [finite [get_property $pin arrival_min_$edge]]
      if {$value ne "none" && ($early eq "none" || $value < $early)} { set early $value }
    }
  }
  list $late $early
}

# Time an output spends outside the instance: from the pin to the capturing
# register's setup check, counted from the instance's mean clock arrival, so
# the capture edge plus that mean less the required time at the cell driving
# the pin. For hold, the required time less the mean must stay at or below 0.
# Margins and uncertainty of the capturing register count against the budget,
# and so does the short wire from the driving cell to the pin. A driving cell
# that also feeds cells inside counts their paths too, which can only add.
proc output_use {tile hierpin port period mean} {
  set net [get_nets -quiet $tile/$port]
  set outer [get_nets -quiet -of_objects $hierpin]
  set outside [llength [get_ports -quiet -of_objects $outer]]
  foreach pin [get_pins -quiet -of_objects $outer] {
    if {[get_full_name $pin] ne [get_full_name $hierpin]} { incr outside }
  }
  if {$outer eq "" || $outside == 0} {
    return [list open open]
  }
  set late none
  set early none
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} continue
    foreach edge {rise fall} {
      set value [finite [get_property $pin required_max_$edge]]
      if {$value ne "none"} {
        set value [expr {$period + $mean - $value}]
        if {$late eq "none" || $value > $late} { set late $value }
      }
      set value [finite [get_property $pin required_min_$edge]]
      if {$value ne "none"} {
        set value [expr {$mean - $value}]
        if {$early eq "none" || $value < $early} { set early $value }
      }
    }
  }
  list $late $early
}

# Each instance's pins against its own clock
set table [open $out/$mode.$corner.tsv w]
puts $table "record\tmode\tcorner\tinstance\tport\tdirection\tperiod_ps\tmean_ps\tlate_ps\tearly_ps"
dict for {key value} $summary {
  puts $table "summary\t$mode\t$corner\t\t$key\t\t\t\t$value\t"
}
foreach tile $tiles {
  lassign [register_clocks $tile] mean registers clocks
  if {[dict size $clocks] != 1} {
    error "$tile is clocked by [dict keys $clocks], not by one clock"
  }
  set period [lindex [dict values $clocks] 0]
  puts [format "flat timing %s: %s, %d registers on %s, mean clock arrival %.1f ps" \
    $label $tile $registers [dict keys $clocks] $mean]
  set pins 0
  foreach hierpin [get_pins $tile/*] {
    set port [string range [get_full_name $hierpin] [string length $tile/] end]
    if {$port eq "clk"} continue
    set direction [get_property $hierpin direction]
    if {$direction eq "input"} {
      lassign [input_arrivals $tile $port] late early
      if {$late ne "none"} { set late [expr {$late - $mean}] }
      if {$early ne "none"} { set early [expr {$early - $mean}] }
    } else {
      lassign [output_use $tile $hierpin $port $period $mean] late early
    }
    puts $table [join [list pin $mode $corner $tile $port $direction $period [format %.2f $mean] $late $early] \t]
    incr pins
  }
  puts "flat timing $label: $tile, $pins pins measured"
}
close $table

# Slack of the listed paths, to compare with the engine's timing by the views
source [file join [file dirname [info script]] listed_paths.tcl]
write_listed_paths $out/$mode.$corner.paths.tsv flat $mode $corner

puts [format "flat timing %s: setup WNS %s ps TNS %s ps (%d endpoints), hold WNS %s ps TNS %s ps (%d endpoints)" \
  $label [dict get $summary setup_wns] [dict get $summary setup_tns] [dict get $summary setup_violators] \
  [dict get $summary hold_wns] [dict get $summary hold_tns] [dict get $summary hold_violators]]
puts "flat timing $label: wrote $out/$mode.$corner.tsv"
