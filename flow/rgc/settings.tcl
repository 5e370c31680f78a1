set design_top rgc
set flow_sdc_files {constraints/rgc_func.sdc constraints/rgc_scan.sdc}

# SYNTHESIS
# Leaves about 160 ps of the period for wires, setup and uncertainty.
set synth_abc_target 650
set clock_gate_min_flops 8

# FLOORPLAN
set slvt_cap 0.30
set core_utilization 0.54
set core_aspect 1.6
set core_margin 1.08
set keepout_size 18.0
set capture_channel 15.0
set south_west_channel 10.0
set row_halo {0.4 0.5}
set row_min_width 14.0
set tap_distance 25.0

# MACROS
# Orientations keep the pins on the long edge and facing their channel, so M4 reaches them.
set capture_macros {
  u_capture/u_bank0/u_macro MY
  u_capture/u_bank1/u_macro R0
  u_capture/u_bank2/u_macro MY
  u_capture/u_bank3/u_macro R0
}
set south_west_macros {
  u_delay_obs/u_sram/u_macro MY
  u_delay_res/u_sram/u_macro MY
  u_coef_store/u_sram/u_macro MY
}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set abutment_pin_pitch 0.48

# SCAN
set scan_chains_clk 15
set scan_chain_ring 15

# PLACEMENT
set place_density 0.62

# ROUTING
set max_routing_layer M7
