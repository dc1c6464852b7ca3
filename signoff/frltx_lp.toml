# ==============================================================================
# frltx_lp.toml - sign-off of derivative LP at 1.5 GHz
# ==============================================================================

include  = ["signoff/frltx_lp.limits.toml", "signoff/frltx_common.toml"]
design   = "design_lp.json"
patience = 3

# The build folder of LP's flow, as make's BUILD (signoff run ... -D build=DIR)
[vars]
build = "build/lp"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
