# Port budgets from the registers' mean clock arrival

source /opt/signoff/sdc.tcl

# A port budget counts from the mean clock arrival at the registers, midway
# between early and late (Engine specification, section "Timing budgets").
# Before the tree it counts from the clock edge at the clock port.
#
# With the tree built and one corner loaded, the mean goes into each delay as
# a number, which every timer reads alike: an input's delay adds it and an
# output's subtracts it. The layout tool's repair loads the slow and the fast
# corner together, where no one number is right at both, so there the budget
# counts from the register nearest the mean (-reference_pin). The layout tool
# reads that register's clock at its early arrival for an output's setup and
# at its late one for its hold, and the other way round for an input, less
# the credit for the clock path shared with the other register. Those
# sessions time the tile's port groups 3 to 17 ps and most of the engine's 3
# to 29 ps tighter than the number; the engine's AXI read outputs and its
# scan_out hold at FF read up to 17 ps looser, with 28 ps or more of slack
# (run record "Port budgets as numbers").
#
# Flat timing of the engine with its tiles defines top_clock_mean, which
# gives the mean of the top's own registers, as the engine's sessions with
# its tiles by their views count it.

# The reference of one clock's budgets: {clock mean PS} or {clock words WORDS}
proc budget_reference {clock} {
  if {[info commands ::top_clock_mean] ne ""} {
    return [list $clock mean [::top_clock_mean $clock]]
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list $clock mean 0.0]
  }
  if {[llength [sta::scenes]] > 1} {
    return [list $clock words [at_mean_arrival $clock]]
  }
  list $clock mean [mean_clock_arrival $clock]
}

# set_input_delay or set_output_delay of a budget against a reference
proc budget_delay {command reference side budget ports args} {
  lassign $reference clock kind value
  if {$kind eq "words"} {
    $command {*}$value $side $budget {*}$args $ports
    return
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  $command -clock $clock $side [expr {$budget + $sign * $value}] {*}$args $ports
}

proc budget_input_delay {reference side budget ports args} {
  budget_delay set_input_delay $reference $side $budget $ports {*}$args
}

proc budget_output_delay {reference side budget ports args} {
  budget_delay set_output_delay $reference $side $budget $ports {*}$args
}
