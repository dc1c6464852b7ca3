# ==============================================================================
# frltx_1500.toml - sign-off of speed grade 1500 (release 2.0): design
# revision 2 at a 1.5 GHz core clock in the slot of releases 1.0 to 1.4
# ==============================================================================

include  = ["signoff/frltx_1500.limits.toml", "signoff/frltx_common.toml"]
design   = "design.json"
patience = 3

# The build folder of the flow, as make's BUILD (signoff run ... -D build=DIR)
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# The testbench runs core_clk at its own 1.35 GHz unless told otherwise, and
# power is taken at the grade's clock
[power]
workload = "test=workload +period_ns=0.66667"
