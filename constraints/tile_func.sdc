# Conv tile, functional mode

# Core clock
create_clock -name core_clk -period 909.09 -waveform {0 454.545} [get_ports clk]

# Keep the scan flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] tile_ports.sdc]
