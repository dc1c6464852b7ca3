# ==============================================================================
# frltx.toml - sign-off configuration of the frltx block
# ==============================================================================

include = "signoff/frltx.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frltx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frltx_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets the specification leaves to the project
# ------------------------------------------------------------------------------

# Scan ports in func are timed against their chain's clock
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Every port in shift is timed against scan_clk
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0, 2.5]
output_ns = [0, 2.5]

# ------------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
