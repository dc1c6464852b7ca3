# ==============================================================================
# frltx.toml - sign-off configuration of the frltx block
# ==============================================================================

include = ["signoff/frltx.limits.toml", "signoff/frltx_common.toml"]
design  = "design.json"
patience = 3

# The build folder of the flow, as make's BUILD (signoff run ... -D build=DIR)
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

