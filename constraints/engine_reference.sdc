# Engine port budget reference

source /opt/signoff/sdc.tcl

# Count port budgets from the mean clock arrival at the top's registers. With
# the tiles by their views, the tiles hold no registers. Flat timing of the
# engine with its tiles defines top_clock_reference, which leaves the tiles'
# registers out too, so that both count from the same register.
proc port_reference {clock} {
  if {[info commands ::top_clock_reference] ne ""} {
    return [::top_clock_reference $clock]
  }
  at_mean_arrival $clock
}
