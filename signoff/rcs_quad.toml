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
