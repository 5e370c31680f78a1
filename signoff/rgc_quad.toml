include = "signoff/rgc_quad.limits.toml"
design = "designs/rgc_quad.json"

[files]
synth = "build/flow/rgc_quad/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/rgc_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgc_quad_shift.sdc"]

# CORNERS
# The port driver is an LVT buffer, and the synthesized quad holds no LVT cell to load that library.
# The kit's LVT buffers are added to every corner until the channel cells of the layout bring them.
[[corner]]
name = "SS"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]

[[corner]]
name = "TT"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"]

[[corner]]
name = "FF"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"]

# HARDENED LEG
# The views are written by the leg's layout run.
[[macro]]
name = "rgc"
lef = "build/flow/rgc/rgc.lef"
gds = "build/flow/rgc/rgc.gds"
lib = { slow = "build/flow/rgc/rgc_slow.lib", typical = "build/flow/rgc/rgc_typical.lib", fast = "build/flow/rgc/rgc_fast.lib" }

# MEMORIES INSIDE THE LEG
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SCAN PORTS
[[timing.port]]
name = "leg*_scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "leg*_scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.300]

# SHIFT MODE
# Functional ports keep their budgets while shifting, so one interface SDC serves both modes.
[[timing.port]]
name = "leg*_ref_*"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "leg*_obs_*"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "leg*_res_*"
modes = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "leg*_up_*"
modes = ["shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "sync_in"
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "sync_out"
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
