# ============================================================================
# rcs_quad.toml  Sign-off configuration of the partition
# ============================================================================

include  = "signoff/rcs_quad.limits.toml"
design   = "designs/rcs_quad.json"
patience = 4

[files]
synth = "build/rcs_quad/1_synth.v"
odb   = "build/rcs_quad/6_final.odb"
gds   = "build/rcs_quad/6_final.gds"

# Macros
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/rcs_quad/rcs_quad.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/rcs_quad/rcs_quad.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rcs_quad/rcs_quad.sdc"]

# Boundary budgets, 440 ps inside for top-side ports, die budget plus 40 ps on the south
[[timing.port]]
name      = "chan_*"
input_ns  = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "lane_*"
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.641]
output_ns = [0.0, 0.641]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# The bench runs the whole design, so the top's macro needs its model here too
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
