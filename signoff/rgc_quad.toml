include = "signoff/rgc_quad.limits.toml"
design = "designs/rgc_quad.json"

[vars]
out = "build/flow/rgc_quad"
views = "build/flow/rgc/views"

[files]
synth = "$out/1_synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rgc_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgc_quad_shift.sdc"]

# CORNERS
# The port driver is an LVT buffer, and the synthesized quad of the early run holds no LVT cell to load that library.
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
[[macro]]
name = "rgc"
lef = "$views/rgc.lef"
gds = "$views/rgc.gds"
lib = { slow = "$views/rgc_ss.lib", typical = "$views/rgc_tt.lib", fast = "$views/rgc_ff.lib" }

# MEMORIES INSIDE THE LEG
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# RESETS
# The shared resets go straight to the legs' pins, so the reset scheme, which wants a flip-flop at this level,
# can't trace them. Each leg releases them through its own rgc_reset_sync, which the leg's own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_leg*.rst_n"]
reason = "asynchronous assertion, released in each leg by its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_leg*.ring_rst_n"]
reason = "asynchronous assertion, released in each leg by its own reset synchronizer"

# POWER SOURCES
# Bumps 50 um apart on each rail with 16 um pads, fed at every M9 strap under a pad.
# The lists are the output of flow/rgc_quad/bumps.tcl (make quad-bumps) on the stack's grid.
[power]
sources.VDD = [
  ["M9", 19.160, 25.000],
  ["M9", 25.160, 25.000],
  ["M9", 31.160, 25.000],
  ["M9", 67.160, 25.000],
  ["M9", 73.160, 25.000],
  ["M9", 79.160, 25.000],
  ["M9", 121.160, 25.000],
  ["M9", 127.160, 25.000],
  ["M9", 169.160, 25.000],
  ["M9", 175.160, 25.000],
  ["M9", 181.160, 25.000],
  ["M9", 217.160, 25.000],
  ["M9", 223.160, 25.000],
  ["M9", 229.160, 25.000],
  ["M9", 19.160, 75.000],
  ["M9", 25.160, 75.000],
  ["M9", 31.160, 75.000],
  ["M9", 67.160, 75.000],
  ["M9", 73.160, 75.000],
  ["M9", 79.160, 75.000],
  ["M9", 121.160, 75.000],
  ["M9", 127.160, 75.000],
  ["M9", 169.160, 75.000],
  ["M9", 175.160, 75.000],
  ["M9", 181.160, 75.000],
  ["M9", 217.160, 75.000],
  ["M9", 223.160, 75.000],
  ["M9", 229.160, 75.000],
  ["M9", 19.160, 125.000],
  ["M9", 25.160, 125.000],
  ["M9", 31.160, 125.000],
  ["M9", 67.160, 125.000],
  ["M9", 73.160, 125.000],
  ["M9", 79.160, 125.000],
  ["M9", 121.160, 125.000],
  ["M9", 127.160, 125.000],
  ["M9", 169.160, 125.000],
  ["M9", 175.160, 125.000],
  ["M9", 181.160, 125.000],
  ["M9", 217.160, 125.000],
  ["M9", 223.160, 125.000],
  ["M9", 229.160, 125.000],
  ["M9", 19.160, 175.000],
  ["M9", 25.160, 175.000],
  ["M9", 31.160, 175.000],
  ["M9", 67.160, 175.000],
  ["M9", 73.160, 175.000],
  ["M9", 79.160, 175.000],
  ["M9", 121.160, 175.000],
  ["M9", 127.160, 175.000],
  ["M9", 169.160, 175.000],
  ["M9", 175.160, 175.000],
  ["M9", 181.160, 175.000],
  ["M9", 217.160, 175.000],
  ["M9", 223.160, 175.000],
  ["M9", 229.160, 175.000],
  ["M9", 19.160, 225.000],
  ["M9", 25.160, 225.000],
  ["M9", 31.160, 225.000],
  ["M9", 67.160, 225.000],
  ["M9", 73.160, 225.000],
  ["M9", 79.160, 225.000],
  ["M9", 121.160, 225.000],
  ["M9", 127.160, 225.000],
  ["M9", 169.160, 225.000],
  ["M9", 175.160, 225.000],
  ["M9", 181.160, 225.000],
  ["M9", 217.160, 225.000],
  ["M9", 223.160, 225.000],
  ["M9", 229.160, 225.000],
  ["M9", 19.160, 275.000],
  ["M9", 25.160, 275.000],
  ["M9", 31.160, 275.000],
  ["M9", 67.160, 275.000],
  ["M9", 73.160, 275.000],
  ["M9", 79.160, 275.000],
  ["M9", 121.160, 275.000],
  ["M9", 127.160, 275.000],
  ["M9", 169.160, 275.000],
  ["M9", 175.160, 275.000],
  ["M9", 181.160, 275.000],
  ["M9", 217.160, 275.000],
  ["M9", 223.160, 275.000],
  ["M9", 229.160, 275.000],
  ["M9", 19.160, 325.000],
  ["M9", 25.160, 325.000],
  ["M9", 31.160, 325.000],
  ["M9", 67.160, 325.000],
  ["M9", 73.160, 325.000],
  ["M9", 79.160, 325.000],
  ["M9", 121.160, 325.000],
  ["M9", 127.160, 325.000],
  ["M9", 169.160, 325.000],
  ["M9", 175.160, 325.000],
  ["M9", 181.160, 325.000],
  ["M9", 217.160, 325.000],
  ["M9", 223.160, 325.000],
  ["M9", 229.160, 325.000],
  ["M9", 19.160, 375.000],
  ["M9", 25.160, 375.000],
  ["M9", 31.160, 375.000],
  ["M9", 67.160, 375.000],
  ["M9", 73.160, 375.000],
  ["M9", 79.160, 375.000],
  ["M9", 121.160, 375.000],
  ["M9", 127.160, 375.000],
  ["M9", 169.160, 375.000],
  ["M9", 175.160, 375.000],
  ["M9", 181.160, 375.000],
  ["M9", 217.160, 375.000],
  ["M9", 223.160, 375.000],
  ["M9", 229.160, 375.000],
  ["M9", 19.160, 425.000],
  ["M9", 25.160, 425.000],
  ["M9", 31.160, 425.000],
  ["M9", 67.160, 425.000],
  ["M9", 73.160, 425.000],
  ["M9", 79.160, 425.000],
  ["M9", 121.160, 425.000],
  ["M9", 127.160, 425.000],
  ["M9", 169.160, 425.000],
  ["M9", 175.160, 425.000],
  ["M9", 181.160, 425.000],
  ["M9", 217.160, 425.000],
  ["M9", 223.160, 425.000],
  ["M9", 229.160, 425.000],
  ["M9", 19.160, 475.000],
  ["M9", 25.160, 475.000],
  ["M9", 31.160, 475.000],
  ["M9", 67.160, 475.000],
  ["M9", 73.160, 475.000],
  ["M9", 79.160, 475.000],
  ["M9", 121.160, 475.000],
  ["M9", 127.160, 475.000],
  ["M9", 169.160, 475.000],
  ["M9", 175.160, 475.000],
  ["M9", 181.160, 475.000],
  ["M9", 217.160, 475.000],
  ["M9", 223.160, 475.000],
  ["M9", 229.160, 475.000],
  ["M9", 19.160, 525.000],
  ["M9", 25.160, 525.000],
  ["M9", 31.160, 525.000],
  ["M9", 67.160, 525.000],
  ["M9", 73.160, 525.000],
  ["M9", 79.160, 525.000],
  ["M9", 121.160, 525.000],
  ["M9", 127.160, 525.000],
  ["M9", 169.160, 525.000],
  ["M9", 175.160, 525.000],
  ["M9", 181.160, 525.000],
  ["M9", 217.160, 525.000],
  ["M9", 223.160, 525.000],
  ["M9", 229.160, 525.000],
  ["M9", 19.160, 575.000],
  ["M9", 25.160, 575.000],
  ["M9", 31.160, 575.000],
  ["M9", 67.160, 575.000],
  ["M9", 73.160, 575.000],
  ["M9", 79.160, 575.000],
  ["M9", 121.160, 575.000],
  ["M9", 127.160, 575.000],
  ["M9", 169.160, 575.000],
  ["M9", 175.160, 575.000],
  ["M9", 181.160, 575.000],
  ["M9", 217.160, 575.000],
  ["M9", 223.160, 575.000],
  ["M9", 229.160, 575.000],
  ["M9", 19.160, 625.000],
  ["M9", 25.160, 625.000],
  ["M9", 31.160, 625.000],
  ["M9", 67.160, 625.000],
  ["M9", 73.160, 625.000],
  ["M9", 79.160, 625.000],
  ["M9", 121.160, 625.000],
  ["M9", 127.160, 625.000],
  ["M9", 169.160, 625.000],
  ["M9", 175.160, 625.000],
  ["M9", 181.160, 625.000],
  ["M9", 217.160, 625.000],
  ["M9", 223.160, 625.000],
  ["M9", 229.160, 625.000],
]
sources.VSS = [
  ["M9", 46.160, 50.000],
  ["M9", 52.160, 50.000],
  ["M9", 94.160, 50.000],
  ["M9", 100.160, 50.000],
  ["M9", 106.160, 50.000],
  ["M9", 142.160, 50.000],
  ["M9", 148.160, 50.000],
  ["M9", 154.160, 50.000],
  ["M9", 196.160, 50.000],
  ["M9", 202.160, 50.000],
  ["M9", 244.160, 50.000],
  ["M9", 250.160, 50.000],
  ["M9", 256.160, 50.000],
  ["M9", 46.160, 100.000],
  ["M9", 52.160, 100.000],
  ["M9", 94.160, 100.000],
  ["M9", 100.160, 100.000],
  ["M9", 106.160, 100.000],
  ["M9", 142.160, 100.000],
  ["M9", 148.160, 100.000],
  ["M9", 154.160, 100.000],
  ["M9", 196.160, 100.000],
  ["M9", 202.160, 100.000],
  ["M9", 244.160, 100.000],
  ["M9", 250.160, 100.000],
  ["M9", 256.160, 100.000],
  ["M9", 46.160, 150.000],
  ["M9", 52.160, 150.000],
  ["M9", 94.160, 150.000],
  ["M9", 100.160, 150.000],
  ["M9", 106.160, 150.000],
  ["M9", 142.160, 150.000],
  ["M9", 148.160, 150.000],
  ["M9", 154.160, 150.000],
  ["M9", 196.160, 150.000],
  ["M9", 202.160, 150.000],
  ["M9", 244.160, 150.000],
  ["M9", 250.160, 150.000],
  ["M9", 256.160, 150.000],
  ["M9", 46.160, 200.000],
  ["M9", 52.160, 200.000],
  ["M9", 94.160, 200.000],
  ["M9", 100.160, 200.000],
  ["M9", 106.160, 200.000],
  ["M9", 142.160, 200.000],
  ["M9", 148.160, 200.000],
  ["M9", 154.160, 200.000],
  ["M9", 196.160, 200.000],
  ["M9", 202.160, 200.000],
  ["M9", 244.160, 200.000],
  ["M9", 250.160, 200.000],
  ["M9", 256.160, 200.000],
  ["M9", 46.160, 250.000],
  ["M9", 52.160, 250.000],
  ["M9", 94.160, 250.000],
  ["M9", 100.160, 250.000],
  ["M9", 106.160, 250.000],
  ["M9", 142.160, 250.000],
  ["M9", 148.160, 250.000],
  ["M9", 154.160, 250.000],
  ["M9", 196.160, 250.000],
  ["M9", 202.160, 250.000],
  ["M9", 244.160, 250.000],
  ["M9", 250.160, 250.000],
  ["M9", 256.160, 250.000],
  ["M9", 46.160, 300.000],
  ["M9", 52.160, 300.000],
  ["M9", 94.160, 300.000],
  ["M9", 100.160, 300.000],
  ["M9", 106.160, 300.000],
  ["M9", 142.160, 300.000],
  ["M9", 148.160, 300.000],
  ["M9", 154.160, 300.000],
  ["M9", 196.160, 300.000],
  ["M9", 202.160, 300.000],
  ["M9", 244.160, 300.000],
  ["M9", 250.160, 300.000],
  ["M9", 256.160, 300.000],
  ["M9", 46.160, 350.000],
  ["M9", 52.160, 350.000],
  ["M9", 94.160, 350.000],
  ["M9", 100.160, 350.000],
  ["M9", 106.160, 350.000],
  ["M9", 142.160, 350.000],
  ["M9", 148.160, 350.000],
  ["M9", 154.160, 350.000],
  ["M9", 196.160, 350.000],
  ["M9", 202.160, 350.000],
  ["M9", 244.160, 350.000],
  ["M9", 250.160, 350.000],
  ["M9", 256.160, 350.000],
  ["M9", 46.160, 400.000],
  ["M9", 52.160, 400.000],
  ["M9", 94.160, 400.000],
  ["M9", 100.160, 400.000],
  ["M9", 106.160, 400.000],
  ["M9", 142.160, 400.000],
  ["M9", 148.160, 400.000],
  ["M9", 154.160, 400.000],
  ["M9", 196.160, 400.000],
  ["M9", 202.160, 400.000],
  ["M9", 244.160, 400.000],
  ["M9", 250.160, 400.000],
  ["M9", 256.160, 400.000],
  ["M9", 46.160, 450.000],
  ["M9", 52.160, 450.000],
  ["M9", 94.160, 450.000],
  ["M9", 100.160, 450.000],
  ["M9", 106.160, 450.000],
  ["M9", 142.160, 450.000],
  ["M9", 148.160, 450.000],
  ["M9", 154.160, 450.000],
  ["M9", 196.160, 450.000],
  ["M9", 202.160, 450.000],
  ["M9", 244.160, 450.000],
  ["M9", 250.160, 450.000],
  ["M9", 256.160, 450.000],
  ["M9", 46.160, 500.000],
  ["M9", 52.160, 500.000],
  ["M9", 94.160, 500.000],
  ["M9", 100.160, 500.000],
  ["M9", 106.160, 500.000],
  ["M9", 142.160, 500.000],
  ["M9", 148.160, 500.000],
  ["M9", 154.160, 500.000],
  ["M9", 196.160, 500.000],
  ["M9", 202.160, 500.000],
  ["M9", 244.160, 500.000],
  ["M9", 250.160, 500.000],
  ["M9", 256.160, 500.000],
  ["M9", 46.160, 550.000],
  ["M9", 52.160, 550.000],
  ["M9", 94.160, 550.000],
  ["M9", 100.160, 550.000],
  ["M9", 106.160, 550.000],
  ["M9", 142.160, 550.000],
  ["M9", 148.160, 550.000],
  ["M9", 154.160, 550.000],
  ["M9", 196.160, 550.000],
  ["M9", 202.160, 550.000],
  ["M9", 244.160, 550.000],
  ["M9", 250.160, 550.000],
  ["M9", 256.160, 550.000],
  ["M9", 46.160, 600.000],
  ["M9", 52.160, 600.000],
  ["M9", 94.160, 600.000],
  ["M9", 100.160, 600.000],
  ["M9", 106.160, 600.000],
  ["M9", 142.160, 600.000],
  ["M9", 148.160, 600.000],
  ["M9", 154.160, 600.000],
  ["M9", 196.160, 600.000],
  ["M9", 202.160, 600.000],
  ["M9", 244.160, 600.000],
  ["M9", 250.160, 600.000],
  ["M9", 256.160, 600.000],
]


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
