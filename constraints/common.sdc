# Margins, loads and drivers

# Add the clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Load every output with a neighbouring partition's port buffer
set_load 5 [all_outputs]

# Drive the inputs. The tile's timing views are written with timing_views set,
# because the timing model would count the clock port's driver into every arc.
if {![info exists ::timing_views]} {
  source [file join [file dirname [info script]] drivers.sdc]
}
