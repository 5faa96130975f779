# Port slack of the engine, flat or by its timing view

set session $::env(PORT_SESSION)
set corner $::env(PORT_CORNER)
set out $::env(PORT_OUT)
set label "$session $corner"
set_thread_count $::env(PORT_THREADS)
source $::env(PNR_TIMING_HOOK)
file mkdir [file dirname $out]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "none"}
}

# Read one corner's cells
puts "port slack $label: reading the $corner libraries"
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# Port list of the engine's netlist, as name, direction and range
set ports {}
set netlist [open $::env(PORT_ENGINE_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $name $direction $range]
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $netlist

if {$session eq "flat"} {
  # Link the engine over the tile's netlist, with both levels' parasitics
  puts "port slack $label: linking $::env(PORT_ENGINE_NETLIST) over $::env(PORT_TILE_NETLIST)"
  read_verilog $::env(PORT_TILE_NETLIST)
  read_verilog $::env(PORT_ENGINE_NETLIST)
  link_design conv_engine
  read_spef $::env(PORT_ENGINE_SPEF)
  set tiles [get_cells -filter "ref_name == conv_tile" *]
  if {[llength $tiles] != 8} {
    error "the engine holds [llength $tiles] tile instances, not 8"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(PORT_TILE_SPEF)
  }
  puts "port slack $label: parasitics of the engine and of [llength $tiles] tiles read"
} else {
  # Hold the engine's view in a top of the same ports
  set wrapper [file rootname $out].top.v
  set file [open $wrapper w]
  puts $file "module conv_engine_view_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $file "  $direction $range $name;"
  }
  puts $file "  conv_engine u_engine ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $file "endmodule"
  close $file
  puts "port slack $label: the view [lindex $::env(PORT_LIBS) end] in $wrapper"
  read_verilog $wrapper
  link_design conv_engine_view_top
}

# Both sessions read the same constraints. Without a built tree the budgets
# count from the clock edge at the ports, which suits a view.
puts "port slack $label: constraints $::env(PORT_SDC)"
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold slack of every port bit
set table [open $out w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach port $ports {
  lassign $port name direction range
  if {$range eq ""} {
    set bits [list $name]
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> msb lsb
    set bits {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    set object [get_ports $bit]
    set setup [finite [get_property $object slack_max]]
    set hold [finite [get_property $object slack_min]]
    puts $table [join [list $bit $direction $setup $hold] \t]
    incr count
  }
}
close $table
puts [format "port slack %s: setup WNS %s ps, hold WNS %s ps" $label [finite [worst_slack -max]] [finite [worst_slack -min]]]
puts "port slack $label: wrote $count ports to $out"
