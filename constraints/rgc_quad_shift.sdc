# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# TEST CONTROL
# Shift mode: every scan flop in every leg takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester drives the resets directly, past the legs' synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rgc_quad_interfaces.sdc]
