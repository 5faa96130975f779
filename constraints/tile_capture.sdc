# Conv tile, scan capture at speed

# Core clock
create_clock -name core_clk -period 909.09 -waveform {0 454.545} [get_ports clk]

# Capture through the data inputs, with the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] tile_ports.sdc]
