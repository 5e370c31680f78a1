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
set frozen_core {245.376 153.360}  ;# um, derived for release 1.2 (plan, Floorplan)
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

# PORT REGISTERS
# The residual registers are left to the placer. Held at their pins, the fast loop's step paths from them
# missed setup at the tree stage by 18 ps (r25a), and their input arcs meet the budget either way.
set port_register_ports {ref_* obs_* up_* sync_* ring_in_* ring_out_*}
set port_register_reach 10.0  ;# um from the site by its pin to the register centre, after placement (plan, Port registers)
set port_register_shared {ref_valid obs_valid}  ;# each also enables its sample registers' clock gate
set port_register_read {ring_out_frame up_valid}  ;# the leg's own logic reads these output registers too
set port_drive_ports {up_* sync_out}  ;# clk outputs whose register and path take SLVT and a stronger drive
set port_drive_inverter INVx2_ASAP7_75t_SL
set port_drive_buffer BUFx4f_ASAP7_75t_SL

# SCAN
set scan_chains_clk 15
set scan_chain_ring 15

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# SLVT clock buffers took the latest register from 647 ps (LVT, same clusters) to 572 ps at the slow corner.
set cts_entry_buffer BUFx24_ASAP7_75t_SL
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_branch_buffer BUFx24_ASAP7_75t_SL
set cts_branch_size 2000
set cts_branch_span 130  ;# um, width plus height of the sinks under one branch
set cts_branch_loads 16  ;# buffers and gate copies on one branch net
set cts_level_buffer BUFx16f_ASAP7_75t_SL
set cts_level_size 12
set cts_level_span 60
set cts_leaf_buffer BUFx12f_ASAP7_75t_SL
# At 30, one leaf drove 30 registers at 67 ps of slew at TT (r07b).
set cts_leaf_size 24
set cts_leaf_span 25
set clock_gate_split_cell ICGx4_ASAP7_75t_SL
set clock_gate_group_size 24
set clock_gate_group_span 25  ;# um, width plus height of a group
set clock_gate_gate_loads 6
set cts_trim_buffer BUFx4_ASAP7_75t_SL
set cts_trim_step 22.0  ;# ps of one trim buffer in a chain at the slow corner
set cts_trim_passes 6
set cts_trim_percentile 0.5  ;# early leaves are trimmed up to the median leaf (plan, Clock tree)
set cts_setup_margin 10
set cts_hold_margin 20
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts_hold_buffer_percent 20
set shift_hold_margin 5  ;# ps, scan hops in shift mode (plan, Scan chains)
set input_hold_margin 40  ;# ps, the stack's leg-to-leg skew plus the spread of the port registers (plan, Input hold margin)
set input_setup_margin 40  ;# ps, the same skew and spread on the late side (plan, Input hold margin)

# ROUTING
set max_routing_layer M7
# The latest registers' path crossed about 300 um of trunk and branch wire on M4 and M5 at 19 to 20 ohm/um (r21).
# M6 and M7 have 12, with less capacitance on M7.
set clock_min_routing_layer M6
# At 0.25 on every layer, global routing used 17% of the tracks and left no overflow.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_setup_margin 15
set route_hold_margin 15
set route_slew_margin 20  ;# percent

# filler_placement stops without a filler of each threshold flavour in the rows (DPL-0050).
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set eco_setup_margin 5
set eco_hold_margin 5
