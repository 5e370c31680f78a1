# CLOCKS
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# TEST CONTROL
# Functional mode: the scan flops in every leg take their functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every leg's resets go through its synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rgc_quad_interfaces.sdc]
