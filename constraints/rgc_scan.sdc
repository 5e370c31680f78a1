# SCAN CHAINS ON CLK
# Chains 0 to 14 hold the clk flops and chain 15 the ring_clk flops.
set clk_scan_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[15]}]]
set clk_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[15]}]]
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max 300 $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max 300 $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs

# SCAN CHAIN ON RING_CLK
set at_ring [at_mean_arrival ring_clk]
set_input_delay {*}$at_ring -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$at_ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$at_ring -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$at_ring -min 0 [get_ports {scan_out[15]}]
