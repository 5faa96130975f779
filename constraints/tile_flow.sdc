# Conv tile, synthesis and layout

# Core clock
create_clock -name core_clk -period 909.09 -waveform {0 454.545} [get_ports clk]

# scan_en stays free, so that the shift paths get hold repair and the
# clock gates pass the clock whatever their enables

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] tile_ports.sdc]
