include = "signoff/rgc.limits.toml"
design = "designs/rgc.json"

[vars]
flow = "build/flow/rgc"
synth = "build/flow/rgc"

[files]
synth = "$synth/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rgc_func.sdc", "constraints/rgc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgc_shift.sdc", "constraints/rgc_scan.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# POWER WINDOW
# The heavy stretch of the workload run, from the replay's start to its end, with gapless streams, the fast loop
# adapting and a correlator sweep beside the replay (rgc verification, Workload).
[power]
from_ns = 23988
to_ns = 44080

# POWER AND IR GOALS AT THE HEAVY WINDOW
# A tenth of the leg's 0.8% share stays in hand, and 82.8 mW a leg keeps the 1.2 stack's grid within 1.08% on the
# modelled bump plan (plan, Release 1.2: power goal).
[[goal]]
figure = "ir_drop_pct"
max = 0.72

[[goal]]
figure = "power_mw"
max = 82.8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into chains after placement"

# CLOCK-DOMAIN CROSSINGS
# Every crossing between clk and ring_clk goes through rgc_cdc: toggles and reset handshakes through two-flop
# synchronizers, and request and response words held stable while their toggle crosses.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clk_reset_echo_reg", "u_cdc.clk_reset_request_reg", "u_cdc.clk_response_toggle_reg", "u_cdc.clk_running_reg", "u_cdc.ring_request_toggle_reg", "u_cdc.ring_reset_echo_reg", "u_cdc.ring_reset_request_reg"]
reason = "request and response toggles and the reset handshake of rgc_cdc, each into a two-flop rgc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ring_request_word[*]_reg"]
to = ["u_cdc.request_address[*]_reg", "u_cdc.request_data[*]_reg", "u_cdc.request_write_reg"]
reason = "the ring side holds the request word from its toggle until the response returns; the clk side loads it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ring_response_data[*]_reg", "u_cdc.ring_response_refused_reg", "u_cdc.ring_response_bad_address_reg"]
to = ["u_ring.result_data[*]_reg", "u_ring.result_refused_reg", "u_ring.result_bad_address_reg", "u_ring.result_valid_reg"]
reason = "the clk side holds the response until the next request; the ring side takes it when the synchronized response toggle changes"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.async_stage_reg"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through rgc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.async_stage_reg"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through rgc_reset_sync"

# SCAN PORTS
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.300]

# SHIFT MODE
# Functional ports keep their budgets while shifting, so one interface SDC serves both modes.
[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "up_*"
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
