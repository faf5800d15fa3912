# ============================================================================
# rcs_top.toml  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/rcs_top.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/rcs_top/1_synth.v"
odb   = "build/rcs_top/6_final.odb"
gds   = "build/rcs_top/6_final.gds"

# Macros
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "rcs_quad"
lef   = "build/rcs_quad/views/rcs_quad.lef"
gds   = "build/rcs_quad/6_final.gds"
lib   = { slow = "build/rcs_quad/views/rcs_quad_slow.lib", fast = "build/rcs_quad/views/rcs_quad_fast.lib", typical = "build/rcs_quad/views/rcs_quad_typical.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "outside reset pin, released through the two-flop synchronizer"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/rcs_top/rcs_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/rcs_top/rcs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rcs_top/rcs_top.sdc"]

# Test pins, the shift mode and every port's driver and load
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
