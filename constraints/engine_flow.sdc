# Engine, synthesis and layout

# Core clock
create_clock -name core_clk -period 909.09 -waveform {0 454.545} [get_ports clk]

# Register block clock, divided by two outside with its rising edges on every
# second core edge. The two are timed together.
create_clock -name axi_clk -period 1818.18 -waveform {0 909.09} [get_ports axi_aclk]

# scan_en and test_mode stay free, so that the shift paths get hold repair
# and the clock gates pass the clock whatever their enables

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] engine_ports.sdc]
