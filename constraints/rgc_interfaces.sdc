# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK STREAMS, WEST
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max 330 [get_ports {ref_* obs_*}]
set_input_delay {*}$at_clk -min 0 [get_ports {ref_* obs_*}]

# CLK STREAMS, EAST
set_input_delay {*}$at_clk -max 370 [get_ports res_*]
set_input_delay {*}$at_clk -min 0 [get_ports res_*]
set_output_delay {*}$at_clk -max 370 [get_ports up_*]
set_output_delay {*}$at_clk -min 0 [get_ports up_*]

# CLK SYNC STROBE
set_input_delay {*}$at_clk -max 410 [get_ports sync_in]
set_input_delay {*}$at_clk -min 0 [get_ports sync_in]
set_output_delay {*}$at_clk -max 410 [get_ports sync_out]
set_output_delay {*}$at_clk -min 0 [get_ports sync_out]

# RING_CLK RING PORTS
set at_ring [at_mean_arrival ring_clk]
set_input_delay {*}$at_ring -max 3600 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$at_ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$at_ring -max 3600 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$at_ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# RESETS
# rst_n asserts asynchronously and is released through u_clk_reset, so it has no clock.
# Bound it to one clk period and drop the hold check.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports rst_n] -ignore_clock_latency
# rst_n has no clock, so its removal is covered by the synchronizer, not by a hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts asynchronously and is released through u_ring_reset, so it has no clock.
# Bound it to one clk period, the faster of the two, and drop the hold check.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports ring_rst_n] -ignore_clock_latency
# ring_rst_n has no clock, so its removal is covered by the synchronizer, not by a hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS BETWEEN CLK AND RING_CLK
set crossing_bound [get_property [get_clocks clk] period]
set synchronizer_inputs [get_pins -hierarchical */first_stage*_reg/D]
# Each rgc_sync first stage samples a signal of the other domain.
# The bound keeps the wire within one clk period, so the two stages get the rest of the cycle to resolve.
set_max_delay $crossing_bound -from [get_clocks ring_clk] -to $synchronizer_inputs -ignore_clock_latency
# Same first stages, the other direction.
set_max_delay $crossing_bound -from [get_clocks clk] -to $synchronizer_inputs -ignore_clock_latency
# Synchronizer inputs have no hold relation to the foreign clock.
set_false_path -hold -from [get_clocks ring_clk] -to $synchronizer_inputs
# Synchronizer inputs have no hold relation to the foreign clock, other direction.
set_false_path -hold -from [get_clocks clk] -to $synchronizer_inputs

# The ring end holds its request word from before its toggle changes until the clk end has taken it, at least
# two clk cycles after the toggle arrives. One clk period keeps every bit inside that window.
set request_word [get_cells u_cdc/ring_request_word*_reg]
set_max_delay $crossing_bound -from $request_word -to [get_clocks clk] -ignore_clock_latency
# The held request word has no hold relation to clk.
set_false_path -hold -from $request_word -to [get_clocks clk]
# The clk end holds its response word in the same way until the response toggle has crossed to the ring end.
# Synthesis names these registers after the ring end outputs that they drive.
set response_word [get_cells {u_cdc/ring_response_data*_reg u_cdc/ring_response_bad_address_reg u_cdc/ring_response_refused_reg}]
set_max_delay $crossing_bound -from $response_word -to [get_clocks ring_clk] -ignore_clock_latency
# The held response word has no hold relation to ring_clk.
set_false_path -hold -from $response_word -to [get_clocks ring_clk]
