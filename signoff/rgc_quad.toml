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
# Bumps 40 um apart on each rail with 16 um pads, on a lattice centred on the die, fed at every M9 strap under a pad.
# The lists are the output of flow/rgc_quad/bumps.tcl (make quad-bumps) on the stack's grid of 262.656 x 626.400 um,
# built on the frozen 1.2 leg's floorplan and grid (r20).
[power]
sources.VDD = [
  ["M9", 7.160, 13.200],
  ["M9", 13.160, 13.200],
  ["M9", 19.160, 13.200],
  ["M9", 49.160, 13.200],
  ["M9", 55.160, 13.200],
  ["M9", 85.160, 13.200],
  ["M9", 91.160, 13.200],
  ["M9", 97.160, 13.200],
  ["M9", 127.160, 13.200],
  ["M9", 133.160, 13.200],
  ["M9", 139.160, 13.200],
  ["M9", 169.160, 13.200],
  ["M9", 175.160, 13.200],
  ["M9", 205.160, 13.200],
  ["M9", 211.160, 13.200],
  ["M9", 217.160, 13.200],
  ["M9", 247.160, 13.200],
  ["M9", 253.160, 13.200],
  ["M9", 259.160, 13.200],
  ["M9", 7.160, 53.200],
  ["M9", 13.160, 53.200],
  ["M9", 19.160, 53.200],
  ["M9", 49.160, 53.200],
  ["M9", 55.160, 53.200],
  ["M9", 85.160, 53.200],
  ["M9", 91.160, 53.200],
  ["M9", 97.160, 53.200],
  ["M9", 127.160, 53.200],
  ["M9", 133.160, 53.200],
  ["M9", 139.160, 53.200],
  ["M9", 169.160, 53.200],
  ["M9", 175.160, 53.200],
  ["M9", 205.160, 53.200],
  ["M9", 211.160, 53.200],
  ["M9", 217.160, 53.200],
  ["M9", 247.160, 53.200],
  ["M9", 253.160, 53.200],
  ["M9", 259.160, 53.200],
  ["M9", 7.160, 93.200],
  ["M9", 13.160, 93.200],
  ["M9", 19.160, 93.200],
  ["M9", 49.160, 93.200],
  ["M9", 55.160, 93.200],
  ["M9", 85.160, 93.200],
  ["M9", 91.160, 93.200],
  ["M9", 97.160, 93.200],
  ["M9", 127.160, 93.200],
  ["M9", 133.160, 93.200],
  ["M9", 139.160, 93.200],
  ["M9", 169.160, 93.200],
  ["M9", 175.160, 93.200],
  ["M9", 205.160, 93.200],
  ["M9", 211.160, 93.200],
  ["M9", 217.160, 93.200],
  ["M9", 247.160, 93.200],
  ["M9", 253.160, 93.200],
  ["M9", 259.160, 93.200],
  ["M9", 7.160, 133.200],
  ["M9", 13.160, 133.200],
  ["M9", 19.160, 133.200],
  ["M9", 49.160, 133.200],
  ["M9", 55.160, 133.200],
  ["M9", 85.160, 133.200],
  ["M9", 91.160, 133.200],
  ["M9", 97.160, 133.200],
  ["M9", 127.160, 133.200],
  ["M9", 133.160, 133.200],
  ["M9", 139.160, 133.200],
  ["M9", 169.160, 133.200],
  ["M9", 175.160, 133.200],
  ["M9", 205.160, 133.200],
  ["M9", 211.160, 133.200],
  ["M9", 217.160, 133.200],
  ["M9", 247.160, 133.200],
  ["M9", 253.160, 133.200],
  ["M9", 259.160, 133.200],
  ["M9", 7.160, 173.200],
  ["M9", 13.160, 173.200],
  ["M9", 19.160, 173.200],
  ["M9", 49.160, 173.200],
  ["M9", 55.160, 173.200],
  ["M9", 85.160, 173.200],
  ["M9", 91.160, 173.200],
  ["M9", 97.160, 173.200],
  ["M9", 127.160, 173.200],
  ["M9", 133.160, 173.200],
  ["M9", 139.160, 173.200],
  ["M9", 169.160, 173.200],
  ["M9", 175.160, 173.200],
  ["M9", 205.160, 173.200],
  ["M9", 211.160, 173.200],
  ["M9", 217.160, 173.200],
  ["M9", 247.160, 173.200],
  ["M9", 253.160, 173.200],
  ["M9", 259.160, 173.200],
  ["M9", 7.160, 213.200],
  ["M9", 13.160, 213.200],
  ["M9", 19.160, 213.200],
  ["M9", 49.160, 213.200],
  ["M9", 55.160, 213.200],
  ["M9", 85.160, 213.200],
  ["M9", 91.160, 213.200],
  ["M9", 97.160, 213.200],
  ["M9", 127.160, 213.200],
  ["M9", 133.160, 213.200],
  ["M9", 139.160, 213.200],
  ["M9", 169.160, 213.200],
  ["M9", 175.160, 213.200],
  ["M9", 205.160, 213.200],
  ["M9", 211.160, 213.200],
  ["M9", 217.160, 213.200],
  ["M9", 247.160, 213.200],
  ["M9", 253.160, 213.200],
  ["M9", 259.160, 213.200],
  ["M9", 7.160, 253.200],
  ["M9", 13.160, 253.200],
  ["M9", 19.160, 253.200],
  ["M9", 49.160, 253.200],
  ["M9", 55.160, 253.200],
  ["M9", 85.160, 253.200],
  ["M9", 91.160, 253.200],
  ["M9", 97.160, 253.200],
  ["M9", 127.160, 253.200],
  ["M9", 133.160, 253.200],
  ["M9", 139.160, 253.200],
  ["M9", 169.160, 253.200],
  ["M9", 175.160, 253.200],
  ["M9", 205.160, 253.200],
  ["M9", 211.160, 253.200],
  ["M9", 217.160, 253.200],
  ["M9", 247.160, 253.200],
  ["M9", 253.160, 253.200],
  ["M9", 259.160, 253.200],
  ["M9", 7.160, 293.200],
  ["M9", 13.160, 293.200],
  ["M9", 19.160, 293.200],
  ["M9", 49.160, 293.200],
  ["M9", 55.160, 293.200],
  ["M9", 85.160, 293.200],
  ["M9", 91.160, 293.200],
  ["M9", 97.160, 293.200],
  ["M9", 127.160, 293.200],
  ["M9", 133.160, 293.200],
  ["M9", 139.160, 293.200],
  ["M9", 169.160, 293.200],
  ["M9", 175.160, 293.200],
  ["M9", 205.160, 293.200],
  ["M9", 211.160, 293.200],
  ["M9", 217.160, 293.200],
  ["M9", 247.160, 293.200],
  ["M9", 253.160, 293.200],
  ["M9", 259.160, 293.200],
  ["M9", 7.160, 333.200],
  ["M9", 13.160, 333.200],
  ["M9", 19.160, 333.200],
  ["M9", 49.160, 333.200],
  ["M9", 55.160, 333.200],
  ["M9", 85.160, 333.200],
  ["M9", 91.160, 333.200],
  ["M9", 97.160, 333.200],
  ["M9", 127.160, 333.200],
  ["M9", 133.160, 333.200],
  ["M9", 139.160, 333.200],
  ["M9", 169.160, 333.200],
  ["M9", 175.160, 333.200],
  ["M9", 205.160, 333.200],
  ["M9", 211.160, 333.200],
  ["M9", 217.160, 333.200],
  ["M9", 247.160, 333.200],
  ["M9", 253.160, 333.200],
  ["M9", 259.160, 333.200],
  ["M9", 7.160, 373.200],
  ["M9", 13.160, 373.200],
  ["M9", 19.160, 373.200],
  ["M9", 49.160, 373.200],
  ["M9", 55.160, 373.200],
  ["M9", 85.160, 373.200],
  ["M9", 91.160, 373.200],
  ["M9", 97.160, 373.200],
  ["M9", 127.160, 373.200],
  ["M9", 133.160, 373.200],
  ["M9", 139.160, 373.200],
  ["M9", 169.160, 373.200],
  ["M9", 175.160, 373.200],
  ["M9", 205.160, 373.200],
  ["M9", 211.160, 373.200],
  ["M9", 217.160, 373.200],
  ["M9", 247.160, 373.200],
  ["M9", 253.160, 373.200],
  ["M9", 259.160, 373.200],
  ["M9", 7.160, 413.200],
  ["M9", 13.160, 413.200],
  ["M9", 19.160, 413.200],
  ["M9", 49.160, 413.200],
  ["M9", 55.160, 413.200],
  ["M9", 85.160, 413.200],
  ["M9", 91.160, 413.200],
  ["M9", 97.160, 413.200],
  ["M9", 127.160, 413.200],
  ["M9", 133.160, 413.200],
  ["M9", 139.160, 413.200],
  ["M9", 169.160, 413.200],
  ["M9", 175.160, 413.200],
  ["M9", 205.160, 413.200],
  ["M9", 211.160, 413.200],
  ["M9", 217.160, 413.200],
  ["M9", 247.160, 413.200],
  ["M9", 253.160, 413.200],
  ["M9", 259.160, 413.200],
  ["M9", 7.160, 453.200],
  ["M9", 13.160, 453.200],
  ["M9", 19.160, 453.200],
  ["M9", 49.160, 453.200],
  ["M9", 55.160, 453.200],
  ["M9", 85.160, 453.200],
  ["M9", 91.160, 453.200],
  ["M9", 97.160, 453.200],
  ["M9", 127.160, 453.200],
  ["M9", 133.160, 453.200],
  ["M9", 139.160, 453.200],
  ["M9", 169.160, 453.200],
  ["M9", 175.160, 453.200],
  ["M9", 205.160, 453.200],
  ["M9", 211.160, 453.200],
  ["M9", 217.160, 453.200],
  ["M9", 247.160, 453.200],
  ["M9", 253.160, 453.200],
  ["M9", 259.160, 453.200],
  ["M9", 7.160, 493.200],
  ["M9", 13.160, 493.200],
  ["M9", 19.160, 493.200],
  ["M9", 49.160, 493.200],
  ["M9", 55.160, 493.200],
  ["M9", 85.160, 493.200],
  ["M9", 91.160, 493.200],
  ["M9", 97.160, 493.200],
  ["M9", 127.160, 493.200],
  ["M9", 133.160, 493.200],
  ["M9", 139.160, 493.200],
  ["M9", 169.160, 493.200],
  ["M9", 175.160, 493.200],
  ["M9", 205.160, 493.200],
  ["M9", 211.160, 493.200],
  ["M9", 217.160, 493.200],
  ["M9", 247.160, 493.200],
  ["M9", 253.160, 493.200],
  ["M9", 259.160, 493.200],
  ["M9", 7.160, 533.200],
  ["M9", 13.160, 533.200],
  ["M9", 19.160, 533.200],
  ["M9", 49.160, 533.200],
  ["M9", 55.160, 533.200],
  ["M9", 85.160, 533.200],
  ["M9", 91.160, 533.200],
  ["M9", 97.160, 533.200],
  ["M9", 127.160, 533.200],
  ["M9", 133.160, 533.200],
  ["M9", 139.160, 533.200],
  ["M9", 169.160, 533.200],
  ["M9", 175.160, 533.200],
  ["M9", 205.160, 533.200],
  ["M9", 211.160, 533.200],
  ["M9", 217.160, 533.200],
  ["M9", 247.160, 533.200],
  ["M9", 253.160, 533.200],
  ["M9", 259.160, 533.200],
  ["M9", 7.160, 573.200],
  ["M9", 13.160, 573.200],
  ["M9", 19.160, 573.200],
  ["M9", 49.160, 573.200],
  ["M9", 55.160, 573.200],
  ["M9", 85.160, 573.200],
  ["M9", 91.160, 573.200],
  ["M9", 97.160, 573.200],
  ["M9", 127.160, 573.200],
  ["M9", 133.160, 573.200],
  ["M9", 139.160, 573.200],
  ["M9", 169.160, 573.200],
  ["M9", 175.160, 573.200],
  ["M9", 205.160, 573.200],
  ["M9", 211.160, 573.200],
  ["M9", 217.160, 573.200],
  ["M9", 247.160, 573.200],
  ["M9", 253.160, 573.200],
  ["M9", 259.160, 573.200],
  ["M9", 7.160, 613.200],
  ["M9", 13.160, 613.200],
  ["M9", 19.160, 613.200],
  ["M9", 49.160, 613.200],
  ["M9", 55.160, 613.200],
  ["M9", 85.160, 613.200],
  ["M9", 91.160, 613.200],
  ["M9", 97.160, 613.200],
  ["M9", 127.160, 613.200],
  ["M9", 133.160, 613.200],
  ["M9", 139.160, 613.200],
  ["M9", 169.160, 613.200],
  ["M9", 175.160, 613.200],
  ["M9", 205.160, 613.200],
  ["M9", 211.160, 613.200],
  ["M9", 217.160, 613.200],
  ["M9", 247.160, 613.200],
  ["M9", 253.160, 613.200],
  ["M9", 259.160, 613.200],
]
sources.VSS = [
  ["M9", 28.160, 33.200],
  ["M9", 34.160, 33.200],
  ["M9", 64.160, 33.200],
  ["M9", 70.160, 33.200],
  ["M9", 76.160, 33.200],
  ["M9", 106.160, 33.200],
  ["M9", 112.160, 33.200],
  ["M9", 118.160, 33.200],
  ["M9", 148.160, 33.200],
  ["M9", 154.160, 33.200],
  ["M9", 184.160, 33.200],
  ["M9", 190.160, 33.200],
  ["M9", 196.160, 33.200],
  ["M9", 226.160, 33.200],
  ["M9", 232.160, 33.200],
  ["M9", 238.160, 33.200],
  ["M9", 28.160, 73.200],
  ["M9", 34.160, 73.200],
  ["M9", 64.160, 73.200],
  ["M9", 70.160, 73.200],
  ["M9", 76.160, 73.200],
  ["M9", 106.160, 73.200],
  ["M9", 112.160, 73.200],
  ["M9", 118.160, 73.200],
  ["M9", 148.160, 73.200],
  ["M9", 154.160, 73.200],
  ["M9", 184.160, 73.200],
  ["M9", 190.160, 73.200],
  ["M9", 196.160, 73.200],
  ["M9", 226.160, 73.200],
  ["M9", 232.160, 73.200],
  ["M9", 238.160, 73.200],
  ["M9", 28.160, 113.200],
  ["M9", 34.160, 113.200],
  ["M9", 64.160, 113.200],
  ["M9", 70.160, 113.200],
  ["M9", 76.160, 113.200],
  ["M9", 106.160, 113.200],
  ["M9", 112.160, 113.200],
  ["M9", 118.160, 113.200],
  ["M9", 148.160, 113.200],
  ["M9", 154.160, 113.200],
  ["M9", 184.160, 113.200],
  ["M9", 190.160, 113.200],
  ["M9", 196.160, 113.200],
  ["M9", 226.160, 113.200],
  ["M9", 232.160, 113.200],
  ["M9", 238.160, 113.200],
  ["M9", 28.160, 153.200],
  ["M9", 34.160, 153.200],
  ["M9", 64.160, 153.200],
  ["M9", 70.160, 153.200],
  ["M9", 76.160, 153.200],
  ["M9", 106.160, 153.200],
  ["M9", 112.160, 153.200],
  ["M9", 118.160, 153.200],
  ["M9", 148.160, 153.200],
  ["M9", 154.160, 153.200],
  ["M9", 184.160, 153.200],
  ["M9", 190.160, 153.200],
  ["M9", 196.160, 153.200],
  ["M9", 226.160, 153.200],
  ["M9", 232.160, 153.200],
  ["M9", 238.160, 153.200],
  ["M9", 28.160, 193.200],
  ["M9", 34.160, 193.200],
  ["M9", 64.160, 193.200],
  ["M9", 70.160, 193.200],
  ["M9", 76.160, 193.200],
  ["M9", 106.160, 193.200],
  ["M9", 112.160, 193.200],
  ["M9", 118.160, 193.200],
  ["M9", 148.160, 193.200],
  ["M9", 154.160, 193.200],
  ["M9", 184.160, 193.200],
  ["M9", 190.160, 193.200],
  ["M9", 196.160, 193.200],
  ["M9", 226.160, 193.200],
  ["M9", 232.160, 193.200],
  ["M9", 238.160, 193.200],
  ["M9", 28.160, 233.200],
  ["M9", 34.160, 233.200],
  ["M9", 64.160, 233.200],
  ["M9", 70.160, 233.200],
  ["M9", 76.160, 233.200],
  ["M9", 106.160, 233.200],
  ["M9", 112.160, 233.200],
  ["M9", 118.160, 233.200],
  ["M9", 148.160, 233.200],
  ["M9", 154.160, 233.200],
  ["M9", 184.160, 233.200],
  ["M9", 190.160, 233.200],
  ["M9", 196.160, 233.200],
  ["M9", 226.160, 233.200],
  ["M9", 232.160, 233.200],
  ["M9", 238.160, 233.200],
  ["M9", 28.160, 273.200],
  ["M9", 34.160, 273.200],
  ["M9", 64.160, 273.200],
  ["M9", 70.160, 273.200],
  ["M9", 76.160, 273.200],
  ["M9", 106.160, 273.200],
  ["M9", 112.160, 273.200],
  ["M9", 118.160, 273.200],
  ["M9", 148.160, 273.200],
  ["M9", 154.160, 273.200],
  ["M9", 184.160, 273.200],
  ["M9", 190.160, 273.200],
  ["M9", 196.160, 273.200],
  ["M9", 226.160, 273.200],
  ["M9", 232.160, 273.200],
  ["M9", 238.160, 273.200],
  ["M9", 28.160, 313.200],
  ["M9", 34.160, 313.200],
  ["M9", 64.160, 313.200],
  ["M9", 70.160, 313.200],
  ["M9", 76.160, 313.200],
  ["M9", 106.160, 313.200],
  ["M9", 112.160, 313.200],
  ["M9", 118.160, 313.200],
  ["M9", 148.160, 313.200],
  ["M9", 154.160, 313.200],
  ["M9", 184.160, 313.200],
  ["M9", 190.160, 313.200],
  ["M9", 196.160, 313.200],
  ["M9", 226.160, 313.200],
  ["M9", 232.160, 313.200],
  ["M9", 238.160, 313.200],
  ["M9", 28.160, 353.200],
  ["M9", 34.160, 353.200],
  ["M9", 64.160, 353.200],
  ["M9", 70.160, 353.200],
  ["M9", 76.160, 353.200],
  ["M9", 106.160, 353.200],
  ["M9", 112.160, 353.200],
  ["M9", 118.160, 353.200],
  ["M9", 148.160, 353.200],
  ["M9", 154.160, 353.200],
  ["M9", 184.160, 353.200],
  ["M9", 190.160, 353.200],
  ["M9", 196.160, 353.200],
  ["M9", 226.160, 353.200],
  ["M9", 232.160, 353.200],
  ["M9", 238.160, 353.200],
  ["M9", 28.160, 393.200],
  ["M9", 34.160, 393.200],
  ["M9", 64.160, 393.200],
  ["M9", 70.160, 393.200],
  ["M9", 76.160, 393.200],
  ["M9", 106.160, 393.200],
  ["M9", 112.160, 393.200],
  ["M9", 118.160, 393.200],
  ["M9", 148.160, 393.200],
  ["M9", 154.160, 393.200],
  ["M9", 184.160, 393.200],
  ["M9", 190.160, 393.200],
  ["M9", 196.160, 393.200],
  ["M9", 226.160, 393.200],
  ["M9", 232.160, 393.200],
  ["M9", 238.160, 393.200],
  ["M9", 28.160, 433.200],
  ["M9", 34.160, 433.200],
  ["M9", 64.160, 433.200],
  ["M9", 70.160, 433.200],
  ["M9", 76.160, 433.200],
  ["M9", 106.160, 433.200],
  ["M9", 112.160, 433.200],
  ["M9", 118.160, 433.200],
  ["M9", 148.160, 433.200],
  ["M9", 154.160, 433.200],
  ["M9", 184.160, 433.200],
  ["M9", 190.160, 433.200],
  ["M9", 196.160, 433.200],
  ["M9", 226.160, 433.200],
  ["M9", 232.160, 433.200],
  ["M9", 238.160, 433.200],
  ["M9", 28.160, 473.200],
  ["M9", 34.160, 473.200],
  ["M9", 64.160, 473.200],
  ["M9", 70.160, 473.200],
  ["M9", 76.160, 473.200],
  ["M9", 106.160, 473.200],
  ["M9", 112.160, 473.200],
  ["M9", 118.160, 473.200],
  ["M9", 148.160, 473.200],
  ["M9", 154.160, 473.200],
  ["M9", 184.160, 473.200],
  ["M9", 190.160, 473.200],
  ["M9", 196.160, 473.200],
  ["M9", 226.160, 473.200],
  ["M9", 232.160, 473.200],
  ["M9", 238.160, 473.200],
  ["M9", 28.160, 513.200],
  ["M9", 34.160, 513.200],
  ["M9", 64.160, 513.200],
  ["M9", 70.160, 513.200],
  ["M9", 76.160, 513.200],
  ["M9", 106.160, 513.200],
  ["M9", 112.160, 513.200],
  ["M9", 118.160, 513.200],
  ["M9", 148.160, 513.200],
  ["M9", 154.160, 513.200],
  ["M9", 184.160, 513.200],
  ["M9", 190.160, 513.200],
  ["M9", 196.160, 513.200],
  ["M9", 226.160, 513.200],
  ["M9", 232.160, 513.200],
  ["M9", 238.160, 513.200],
  ["M9", 28.160, 553.200],
  ["M9", 34.160, 553.200],
  ["M9", 64.160, 553.200],
  ["M9", 70.160, 553.200],
  ["M9", 76.160, 553.200],
  ["M9", 106.160, 553.200],
  ["M9", 112.160, 553.200],
  ["M9", 118.160, 553.200],
  ["M9", 148.160, 553.200],
  ["M9", 154.160, 553.200],
  ["M9", 184.160, 553.200],
  ["M9", 190.160, 553.200],
  ["M9", 196.160, 553.200],
  ["M9", 226.160, 553.200],
  ["M9", 232.160, 553.200],
  ["M9", 238.160, 553.200],
  ["M9", 28.160, 593.200],
  ["M9", 34.160, 593.200],
  ["M9", 64.160, 593.200],
  ["M9", 70.160, 593.200],
  ["M9", 76.160, 593.200],
  ["M9", 106.160, 593.200],
  ["M9", 112.160, 593.200],
  ["M9", 118.160, 593.200],
  ["M9", 148.160, 593.200],
  ["M9", 154.160, 593.200],
  ["M9", 184.160, 593.200],
  ["M9", 190.160, 593.200],
  ["M9", 196.160, 593.200],
  ["M9", 226.160, 593.200],
  ["M9", 232.160, 593.200],
  ["M9", 238.160, 593.200],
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
