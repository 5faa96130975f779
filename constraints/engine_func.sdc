# Engine, functional mode

# Core clock
create_clock -name core_clk -period 909.09 -waveform {0 454.545} [get_ports clk]

# Register block clock, divided by two outside with its rising edges on every
# second core edge. The two are timed together.
create_clock -name axi_clk -period 1818.18 -waveform {0 909.09} [get_ports axi_aclk]

# Keep the scan flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# Let the handshake outputs follow the logic
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] engine_ports.sdc]
