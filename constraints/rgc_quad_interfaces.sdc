# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK STREAMS, WEST
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max 330 [get_ports {leg*_ref_* leg*_obs_*}]
set_input_delay {*}$at_clk -min 0 [get_ports {leg*_ref_* leg*_obs_*}]

# CLK STREAMS, EAST
set_input_delay {*}$at_clk -max 370 [get_ports leg*_res_*]
set_input_delay {*}$at_clk -min 0 [get_ports leg*_res_*]
set_output_delay {*}$at_clk -max 370 [get_ports leg*_up_*]
set_output_delay {*}$at_clk -min 0 [get_ports leg*_up_*]

# CLK SYNC STROBE, CHAIN ENDS
set_input_delay {*}$at_clk -max 410 [get_ports sync_in]
set_input_delay {*}$at_clk -min 0 [get_ports sync_in]
set_output_delay {*}$at_clk -max 410 [get_ports sync_out]
set_output_delay {*}$at_clk -min 0 [get_ports sync_out]

# RING_CLK RING PORTS, CHAIN ENDS
set at_ring [at_mean_arrival ring_clk]
set_input_delay {*}$at_ring -max 3600 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$at_ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$at_ring -max 3600 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$at_ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# SCAN CHAINS ON CLK
# In every leg chains 0 to 14 hold the clk flops and chain 15 the ring_clk flops.
set clk_scan_inputs [delete_from_list [get_ports leg*_scan_in*] [get_ports {leg*_scan_in[15]}]]
set clk_scan_outputs [delete_from_list [get_ports leg*_scan_out*] [get_ports {leg*_scan_out[15]}]]
set_input_delay {*}$at_clk -max 300 $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max 300 $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs

# SCAN CHAINS ON RING_CLK
set_input_delay {*}$at_ring -max 300 [get_ports {leg*_scan_in[15]}]
set_input_delay {*}$at_ring -min 0 [get_ports {leg*_scan_in[15]}]
set_output_delay {*}$at_ring -max 300 [get_ports {leg*_scan_out[15]}]
set_output_delay {*}$at_ring -min 0 [get_ports {leg*_scan_out[15]}]

# RESETS
# rst_n asserts asynchronously and is released through each leg's own synchronizer, so it has no clock.
# Bound it to one clk period and drop the hold check.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports rst_n] -ignore_clock_latency
# rst_n has no clock, so its removal is covered by the legs' synchronizers, not by a hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts asynchronously and is released through each leg's own synchronizer, so it has no clock.
# Bound it to one clk period, the faster of the two, and drop the hold check.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports ring_rst_n] -ignore_clock_latency
# ring_rst_n has no clock, so its removal is covered by the legs' synchronizers, not by a hold check.
set_false_path -hold -from [get_ports ring_rst_n]
