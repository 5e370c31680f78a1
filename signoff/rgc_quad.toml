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

# IR GOAL AT THE HEAVY WINDOW
# A tenth of the stack's 1.2% share stays in hand for the chip's bump plan (plan, Service activity).
[[goal]]
figure = "ir_drop_pct"
max = 1.08

# POWER SOURCES
# Bumps 40 um apart on each rail with 16 um pads, fed at every M9 strap under a pad.
# The lists are the output of flow/rgc_quad/bumps.tcl (make quad-bumps) on the stack's grid.
[power]
sources.VDD = [
  ["M9", 13.160, 20.000],
  ["M9", 19.160, 20.000],
  ["M9", 25.160, 20.000],
  ["M9", 55.160, 20.000],
  ["M9", 61.160, 20.000],
  ["M9", 67.160, 20.000],
  ["M9", 97.160, 20.000],
  ["M9", 103.160, 20.000],
  ["M9", 133.160, 20.000],
  ["M9", 139.160, 20.000],
  ["M9", 145.160, 20.000],
  ["M9", 175.160, 20.000],
  ["M9", 181.160, 20.000],
  ["M9", 187.160, 20.000],
  ["M9", 217.160, 20.000],
  ["M9", 223.160, 20.000],
  ["M9", 253.160, 20.000],
  ["M9", 259.160, 20.000],
  ["M9", 265.160, 20.000],
  ["M9", 13.160, 60.000],
  ["M9", 19.160, 60.000],
  ["M9", 25.160, 60.000],
  ["M9", 55.160, 60.000],
  ["M9", 61.160, 60.000],
  ["M9", 67.160, 60.000],
  ["M9", 97.160, 60.000],
  ["M9", 103.160, 60.000],
  ["M9", 133.160, 60.000],
  ["M9", 139.160, 60.000],
  ["M9", 145.160, 60.000],
  ["M9", 175.160, 60.000],
  ["M9", 181.160, 60.000],
  ["M9", 187.160, 60.000],
  ["M9", 217.160, 60.000],
  ["M9", 223.160, 60.000],
  ["M9", 253.160, 60.000],
  ["M9", 259.160, 60.000],
  ["M9", 265.160, 60.000],
  ["M9", 13.160, 100.000],
  ["M9", 19.160, 100.000],
  ["M9", 25.160, 100.000],
  ["M9", 55.160, 100.000],
  ["M9", 61.160, 100.000],
  ["M9", 67.160, 100.000],
  ["M9", 97.160, 100.000],
  ["M9", 103.160, 100.000],
  ["M9", 133.160, 100.000],
  ["M9", 139.160, 100.000],
  ["M9", 145.160, 100.000],
  ["M9", 175.160, 100.000],
  ["M9", 181.160, 100.000],
  ["M9", 187.160, 100.000],
  ["M9", 217.160, 100.000],
  ["M9", 223.160, 100.000],
  ["M9", 253.160, 100.000],
  ["M9", 259.160, 100.000],
  ["M9", 265.160, 100.000],
  ["M9", 13.160, 140.000],
  ["M9", 19.160, 140.000],
  ["M9", 25.160, 140.000],
  ["M9", 55.160, 140.000],
  ["M9", 61.160, 140.000],
  ["M9", 67.160, 140.000],
  ["M9", 97.160, 140.000],
  ["M9", 103.160, 140.000],
  ["M9", 133.160, 140.000],
  ["M9", 139.160, 140.000],
  ["M9", 145.160, 140.000],
  ["M9", 175.160, 140.000],
  ["M9", 181.160, 140.000],
  ["M9", 187.160, 140.000],
  ["M9", 217.160, 140.000],
  ["M9", 223.160, 140.000],
  ["M9", 253.160, 140.000],
  ["M9", 259.160, 140.000],
  ["M9", 265.160, 140.000],
  ["M9", 13.160, 180.000],
  ["M9", 19.160, 180.000],
  ["M9", 25.160, 180.000],
  ["M9", 55.160, 180.000],
  ["M9", 61.160, 180.000],
  ["M9", 67.160, 180.000],
  ["M9", 97.160, 180.000],
  ["M9", 103.160, 180.000],
  ["M9", 133.160, 180.000],
  ["M9", 139.160, 180.000],
  ["M9", 145.160, 180.000],
  ["M9", 175.160, 180.000],
  ["M9", 181.160, 180.000],
  ["M9", 187.160, 180.000],
  ["M9", 217.160, 180.000],
  ["M9", 223.160, 180.000],
  ["M9", 253.160, 180.000],
  ["M9", 259.160, 180.000],
  ["M9", 265.160, 180.000],
  ["M9", 13.160, 220.000],
  ["M9", 19.160, 220.000],
  ["M9", 25.160, 220.000],
  ["M9", 55.160, 220.000],
  ["M9", 61.160, 220.000],
  ["M9", 67.160, 220.000],
  ["M9", 97.160, 220.000],
  ["M9", 103.160, 220.000],
  ["M9", 133.160, 220.000],
  ["M9", 139.160, 220.000],
  ["M9", 145.160, 220.000],
  ["M9", 175.160, 220.000],
  ["M9", 181.160, 220.000],
  ["M9", 187.160, 220.000],
  ["M9", 217.160, 220.000],
  ["M9", 223.160, 220.000],
  ["M9", 253.160, 220.000],
  ["M9", 259.160, 220.000],
  ["M9", 265.160, 220.000],
  ["M9", 13.160, 260.000],
  ["M9", 19.160, 260.000],
  ["M9", 25.160, 260.000],
  ["M9", 55.160, 260.000],
  ["M9", 61.160, 260.000],
  ["M9", 67.160, 260.000],
  ["M9", 97.160, 260.000],
  ["M9", 103.160, 260.000],
  ["M9", 133.160, 260.000],
  ["M9", 139.160, 260.000],
  ["M9", 145.160, 260.000],
  ["M9", 175.160, 260.000],
  ["M9", 181.160, 260.000],
  ["M9", 187.160, 260.000],
  ["M9", 217.160, 260.000],
  ["M9", 223.160, 260.000],
  ["M9", 253.160, 260.000],
  ["M9", 259.160, 260.000],
  ["M9", 265.160, 260.000],
  ["M9", 13.160, 300.000],
  ["M9", 19.160, 300.000],
  ["M9", 25.160, 300.000],
  ["M9", 55.160, 300.000],
  ["M9", 61.160, 300.000],
  ["M9", 67.160, 300.000],
  ["M9", 97.160, 300.000],
  ["M9", 103.160, 300.000],
  ["M9", 133.160, 300.000],
  ["M9", 139.160, 300.000],
  ["M9", 145.160, 300.000],
  ["M9", 175.160, 300.000],
  ["M9", 181.160, 300.000],
  ["M9", 187.160, 300.000],
  ["M9", 217.160, 300.000],
  ["M9", 223.160, 300.000],
  ["M9", 253.160, 300.000],
  ["M9", 259.160, 300.000],
  ["M9", 265.160, 300.000],
  ["M9", 13.160, 340.000],
  ["M9", 19.160, 340.000],
  ["M9", 25.160, 340.000],
  ["M9", 55.160, 340.000],
  ["M9", 61.160, 340.000],
  ["M9", 67.160, 340.000],
  ["M9", 97.160, 340.000],
  ["M9", 103.160, 340.000],
  ["M9", 133.160, 340.000],
  ["M9", 139.160, 340.000],
  ["M9", 145.160, 340.000],
  ["M9", 175.160, 340.000],
  ["M9", 181.160, 340.000],
  ["M9", 187.160, 340.000],
  ["M9", 217.160, 340.000],
  ["M9", 223.160, 340.000],
  ["M9", 253.160, 340.000],
  ["M9", 259.160, 340.000],
  ["M9", 265.160, 340.000],
  ["M9", 13.160, 380.000],
  ["M9", 19.160, 380.000],
  ["M9", 25.160, 380.000],
  ["M9", 55.160, 380.000],
  ["M9", 61.160, 380.000],
  ["M9", 67.160, 380.000],
  ["M9", 97.160, 380.000],
  ["M9", 103.160, 380.000],
  ["M9", 133.160, 380.000],
  ["M9", 139.160, 380.000],
  ["M9", 145.160, 380.000],
  ["M9", 175.160, 380.000],
  ["M9", 181.160, 380.000],
  ["M9", 187.160, 380.000],
  ["M9", 217.160, 380.000],
  ["M9", 223.160, 380.000],
  ["M9", 253.160, 380.000],
  ["M9", 259.160, 380.000],
  ["M9", 265.160, 380.000],
  ["M9", 13.160, 420.000],
  ["M9", 19.160, 420.000],
  ["M9", 25.160, 420.000],
  ["M9", 55.160, 420.000],
  ["M9", 61.160, 420.000],
  ["M9", 67.160, 420.000],
  ["M9", 97.160, 420.000],
  ["M9", 103.160, 420.000],
  ["M9", 133.160, 420.000],
  ["M9", 139.160, 420.000],
  ["M9", 145.160, 420.000],
  ["M9", 175.160, 420.000],
  ["M9", 181.160, 420.000],
  ["M9", 187.160, 420.000],
  ["M9", 217.160, 420.000],
  ["M9", 223.160, 420.000],
  ["M9", 253.160, 420.000],
  ["M9", 259.160, 420.000],
  ["M9", 265.160, 420.000],
  ["M9", 13.160, 460.000],
  ["M9", 19.160, 460.000],
  ["M9", 25.160, 460.000],
  ["M9", 55.160, 460.000],
  ["M9", 61.160, 460.000],
  ["M9", 67.160, 460.000],
  ["M9", 97.160, 460.000],
  ["M9", 103.160, 460.000],
  ["M9", 133.160, 460.000],
  ["M9", 139.160, 460.000],
  ["M9", 145.160, 460.000],
  ["M9", 175.160, 460.000],
  ["M9", 181.160, 460.000],
  ["M9", 187.160, 460.000],
  ["M9", 217.160, 460.000],
  ["M9", 223.160, 460.000],
  ["M9", 253.160, 460.000],
  ["M9", 259.160, 460.000],
  ["M9", 265.160, 460.000],
  ["M9", 13.160, 500.000],
  ["M9", 19.160, 500.000],
  ["M9", 25.160, 500.000],
  ["M9", 55.160, 500.000],
  ["M9", 61.160, 500.000],
  ["M9", 67.160, 500.000],
  ["M9", 97.160, 500.000],
  ["M9", 103.160, 500.000],
  ["M9", 133.160, 500.000],
  ["M9", 139.160, 500.000],
  ["M9", 145.160, 500.000],
  ["M9", 175.160, 500.000],
  ["M9", 181.160, 500.000],
  ["M9", 187.160, 500.000],
  ["M9", 217.160, 500.000],
  ["M9", 223.160, 500.000],
  ["M9", 253.160, 500.000],
  ["M9", 259.160, 500.000],
  ["M9", 265.160, 500.000],
  ["M9", 13.160, 540.000],
  ["M9", 19.160, 540.000],
  ["M9", 25.160, 540.000],
  ["M9", 55.160, 540.000],
  ["M9", 61.160, 540.000],
  ["M9", 67.160, 540.000],
  ["M9", 97.160, 540.000],
  ["M9", 103.160, 540.000],
  ["M9", 133.160, 540.000],
  ["M9", 139.160, 540.000],
  ["M9", 145.160, 540.000],
  ["M9", 175.160, 540.000],
  ["M9", 181.160, 540.000],
  ["M9", 187.160, 540.000],
  ["M9", 217.160, 540.000],
  ["M9", 223.160, 540.000],
  ["M9", 253.160, 540.000],
  ["M9", 259.160, 540.000],
  ["M9", 265.160, 540.000],
  ["M9", 13.160, 580.000],
  ["M9", 19.160, 580.000],
  ["M9", 25.160, 580.000],
  ["M9", 55.160, 580.000],
  ["M9", 61.160, 580.000],
  ["M9", 67.160, 580.000],
  ["M9", 97.160, 580.000],
  ["M9", 103.160, 580.000],
  ["M9", 133.160, 580.000],
  ["M9", 139.160, 580.000],
  ["M9", 145.160, 580.000],
  ["M9", 175.160, 580.000],
  ["M9", 181.160, 580.000],
  ["M9", 187.160, 580.000],
  ["M9", 217.160, 580.000],
  ["M9", 223.160, 580.000],
  ["M9", 253.160, 580.000],
  ["M9", 259.160, 580.000],
  ["M9", 265.160, 580.000],
  ["M9", 13.160, 620.000],
  ["M9", 19.160, 620.000],
  ["M9", 25.160, 620.000],
  ["M9", 55.160, 620.000],
  ["M9", 61.160, 620.000],
  ["M9", 67.160, 620.000],
  ["M9", 97.160, 620.000],
  ["M9", 103.160, 620.000],
  ["M9", 133.160, 620.000],
  ["M9", 139.160, 620.000],
  ["M9", 145.160, 620.000],
  ["M9", 175.160, 620.000],
  ["M9", 181.160, 620.000],
  ["M9", 187.160, 620.000],
  ["M9", 217.160, 620.000],
  ["M9", 223.160, 620.000],
  ["M9", 253.160, 620.000],
  ["M9", 259.160, 620.000],
  ["M9", 265.160, 620.000],
]
sources.VSS = [
  ["M9", 34.160, 40.000],
  ["M9", 40.160, 40.000],
  ["M9", 46.160, 40.000],
  ["M9", 76.160, 40.000],
  ["M9", 82.160, 40.000],
  ["M9", 112.160, 40.000],
  ["M9", 118.160, 40.000],
  ["M9", 124.160, 40.000],
  ["M9", 154.160, 40.000],
  ["M9", 160.160, 40.000],
  ["M9", 166.160, 40.000],
  ["M9", 196.160, 40.000],
  ["M9", 202.160, 40.000],
  ["M9", 232.160, 40.000],
  ["M9", 238.160, 40.000],
  ["M9", 244.160, 40.000],
  ["M9", 34.160, 80.000],
  ["M9", 40.160, 80.000],
  ["M9", 46.160, 80.000],
  ["M9", 76.160, 80.000],
  ["M9", 82.160, 80.000],
  ["M9", 112.160, 80.000],
  ["M9", 118.160, 80.000],
  ["M9", 124.160, 80.000],
  ["M9", 154.160, 80.000],
  ["M9", 160.160, 80.000],
  ["M9", 166.160, 80.000],
  ["M9", 196.160, 80.000],
  ["M9", 202.160, 80.000],
  ["M9", 232.160, 80.000],
  ["M9", 238.160, 80.000],
  ["M9", 244.160, 80.000],
  ["M9", 34.160, 120.000],
  ["M9", 40.160, 120.000],
  ["M9", 46.160, 120.000],
  ["M9", 76.160, 120.000],
  ["M9", 82.160, 120.000],
  ["M9", 112.160, 120.000],
  ["M9", 118.160, 120.000],
  ["M9", 124.160, 120.000],
  ["M9", 154.160, 120.000],
  ["M9", 160.160, 120.000],
  ["M9", 166.160, 120.000],
  ["M9", 196.160, 120.000],
  ["M9", 202.160, 120.000],
  ["M9", 232.160, 120.000],
  ["M9", 238.160, 120.000],
  ["M9", 244.160, 120.000],
  ["M9", 34.160, 160.000],
  ["M9", 40.160, 160.000],
  ["M9", 46.160, 160.000],
  ["M9", 76.160, 160.000],
  ["M9", 82.160, 160.000],
  ["M9", 112.160, 160.000],
  ["M9", 118.160, 160.000],
  ["M9", 124.160, 160.000],
  ["M9", 154.160, 160.000],
  ["M9", 160.160, 160.000],
  ["M9", 166.160, 160.000],
  ["M9", 196.160, 160.000],
  ["M9", 202.160, 160.000],
  ["M9", 232.160, 160.000],
  ["M9", 238.160, 160.000],
  ["M9", 244.160, 160.000],
  ["M9", 34.160, 200.000],
  ["M9", 40.160, 200.000],
  ["M9", 46.160, 200.000],
  ["M9", 76.160, 200.000],
  ["M9", 82.160, 200.000],
  ["M9", 112.160, 200.000],
  ["M9", 118.160, 200.000],
  ["M9", 124.160, 200.000],
  ["M9", 154.160, 200.000],
  ["M9", 160.160, 200.000],
  ["M9", 166.160, 200.000],
  ["M9", 196.160, 200.000],
  ["M9", 202.160, 200.000],
  ["M9", 232.160, 200.000],
  ["M9", 238.160, 200.000],
  ["M9", 244.160, 200.000],
  ["M9", 34.160, 240.000],
  ["M9", 40.160, 240.000],
  ["M9", 46.160, 240.000],
  ["M9", 76.160, 240.000],
  ["M9", 82.160, 240.000],
  ["M9", 112.160, 240.000],
  ["M9", 118.160, 240.000],
  ["M9", 124.160, 240.000],
  ["M9", 154.160, 240.000],
  ["M9", 160.160, 240.000],
  ["M9", 166.160, 240.000],
  ["M9", 196.160, 240.000],
  ["M9", 202.160, 240.000],
  ["M9", 232.160, 240.000],
  ["M9", 238.160, 240.000],
  ["M9", 244.160, 240.000],
  ["M9", 34.160, 280.000],
  ["M9", 40.160, 280.000],
  ["M9", 46.160, 280.000],
  ["M9", 76.160, 280.000],
  ["M9", 82.160, 280.000],
  ["M9", 112.160, 280.000],
  ["M9", 118.160, 280.000],
  ["M9", 124.160, 280.000],
  ["M9", 154.160, 280.000],
  ["M9", 160.160, 280.000],
  ["M9", 166.160, 280.000],
  ["M9", 196.160, 280.000],
  ["M9", 202.160, 280.000],
  ["M9", 232.160, 280.000],
  ["M9", 238.160, 280.000],
  ["M9", 244.160, 280.000],
  ["M9", 34.160, 320.000],
  ["M9", 40.160, 320.000],
  ["M9", 46.160, 320.000],
  ["M9", 76.160, 320.000],
  ["M9", 82.160, 320.000],
  ["M9", 112.160, 320.000],
  ["M9", 118.160, 320.000],
  ["M9", 124.160, 320.000],
  ["M9", 154.160, 320.000],
  ["M9", 160.160, 320.000],
  ["M9", 166.160, 320.000],
  ["M9", 196.160, 320.000],
  ["M9", 202.160, 320.000],
  ["M9", 232.160, 320.000],
  ["M9", 238.160, 320.000],
  ["M9", 244.160, 320.000],
  ["M9", 34.160, 360.000],
  ["M9", 40.160, 360.000],
  ["M9", 46.160, 360.000],
  ["M9", 76.160, 360.000],
  ["M9", 82.160, 360.000],
  ["M9", 112.160, 360.000],
  ["M9", 118.160, 360.000],
  ["M9", 124.160, 360.000],
  ["M9", 154.160, 360.000],
  ["M9", 160.160, 360.000],
  ["M9", 166.160, 360.000],
  ["M9", 196.160, 360.000],
  ["M9", 202.160, 360.000],
  ["M9", 232.160, 360.000],
  ["M9", 238.160, 360.000],
  ["M9", 244.160, 360.000],
  ["M9", 34.160, 400.000],
  ["M9", 40.160, 400.000],
  ["M9", 46.160, 400.000],
  ["M9", 76.160, 400.000],
  ["M9", 82.160, 400.000],
  ["M9", 112.160, 400.000],
  ["M9", 118.160, 400.000],
  ["M9", 124.160, 400.000],
  ["M9", 154.160, 400.000],
  ["M9", 160.160, 400.000],
  ["M9", 166.160, 400.000],
  ["M9", 196.160, 400.000],
  ["M9", 202.160, 400.000],
  ["M9", 232.160, 400.000],
  ["M9", 238.160, 400.000],
  ["M9", 244.160, 400.000],
  ["M9", 34.160, 440.000],
  ["M9", 40.160, 440.000],
  ["M9", 46.160, 440.000],
  ["M9", 76.160, 440.000],
  ["M9", 82.160, 440.000],
  ["M9", 112.160, 440.000],
  ["M9", 118.160, 440.000],
  ["M9", 124.160, 440.000],
  ["M9", 154.160, 440.000],
  ["M9", 160.160, 440.000],
  ["M9", 166.160, 440.000],
  ["M9", 196.160, 440.000],
  ["M9", 202.160, 440.000],
  ["M9", 232.160, 440.000],
  ["M9", 238.160, 440.000],
  ["M9", 244.160, 440.000],
  ["M9", 34.160, 480.000],
  ["M9", 40.160, 480.000],
  ["M9", 46.160, 480.000],
  ["M9", 76.160, 480.000],
  ["M9", 82.160, 480.000],
  ["M9", 112.160, 480.000],
  ["M9", 118.160, 480.000],
  ["M9", 124.160, 480.000],
  ["M9", 154.160, 480.000],
  ["M9", 160.160, 480.000],
  ["M9", 166.160, 480.000],
  ["M9", 196.160, 480.000],
  ["M9", 202.160, 480.000],
  ["M9", 232.160, 480.000],
  ["M9", 238.160, 480.000],
  ["M9", 244.160, 480.000],
  ["M9", 34.160, 520.000],
  ["M9", 40.160, 520.000],
  ["M9", 46.160, 520.000],
  ["M9", 76.160, 520.000],
  ["M9", 82.160, 520.000],
  ["M9", 112.160, 520.000],
  ["M9", 118.160, 520.000],
  ["M9", 124.160, 520.000],
  ["M9", 154.160, 520.000],
  ["M9", 160.160, 520.000],
  ["M9", 166.160, 520.000],
  ["M9", 196.160, 520.000],
  ["M9", 202.160, 520.000],
  ["M9", 232.160, 520.000],
  ["M9", 238.160, 520.000],
  ["M9", 244.160, 520.000],
  ["M9", 34.160, 560.000],
  ["M9", 40.160, 560.000],
  ["M9", 46.160, 560.000],
  ["M9", 76.160, 560.000],
  ["M9", 82.160, 560.000],
  ["M9", 112.160, 560.000],
  ["M9", 118.160, 560.000],
  ["M9", 124.160, 560.000],
  ["M9", 154.160, 560.000],
  ["M9", 160.160, 560.000],
  ["M9", 166.160, 560.000],
  ["M9", 196.160, 560.000],
  ["M9", 202.160, 560.000],
  ["M9", 232.160, 560.000],
  ["M9", 238.160, 560.000],
  ["M9", 244.160, 560.000],
  ["M9", 34.160, 600.000],
  ["M9", 40.160, 600.000],
  ["M9", 46.160, 600.000],
  ["M9", 76.160, 600.000],
  ["M9", 82.160, 600.000],
  ["M9", 112.160, 600.000],
  ["M9", 118.160, 600.000],
  ["M9", 124.160, 600.000],
  ["M9", 154.160, 600.000],
  ["M9", 160.160, 600.000],
  ["M9", 166.160, 600.000],
  ["M9", 196.160, 600.000],
  ["M9", 202.160, 600.000],
  ["M9", 232.160, 600.000],
  ["M9", 238.160, 600.000],
  ["M9", 244.160, 600.000],
  ["M9", 34.160, 640.000],
  ["M9", 40.160, 640.000],
  ["M9", 46.160, 640.000],
  ["M9", 76.160, 640.000],
  ["M9", 82.160, 640.000],
  ["M9", 112.160, 640.000],
  ["M9", 118.160, 640.000],
  ["M9", 124.160, 640.000],
  ["M9", 154.160, 640.000],
  ["M9", 160.160, 640.000],
  ["M9", 166.160, 640.000],
  ["M9", 196.160, 640.000],
  ["M9", 202.160, 640.000],
  ["M9", 232.160, 640.000],
  ["M9", 238.160, 640.000],
  ["M9", 244.160, 640.000],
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
