# ==============================================================================
# frltx_rev2.toml - sign-off of release 1.4, a metal-only ECO on release 1.3
# ==============================================================================

include  = ["signoff/frltx.limits.toml", "signoff/frltx_common.toml"]
design   = "$build/rev2/design.json"
patience = 3

# The build folder of the flow, as make's BUILD (signoff run ... -D build=DIR).
# Release 1.3's layout lies in its eco folder, revision 2's in rev2.
[vars]
build = "build/flow"

[files]
synth = "$build/rev2/synth.v"
def   = "$build/rev2/final.def"
gds   = "$build/rev2/final.gds"

# ------------------------------------------------------------------------------
# Start of the ECO
# ------------------------------------------------------------------------------

# The spare flop taken into service leaves the tie net for a leaf of core_clk.
[frozen]
start  = "$build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_control_5_sdfhx1_0"]
reason = "the spare flop of STATUS.rearmed joins a leaf net of core_clk"

# ------------------------------------------------------------------------------
# Goals of the ECO, from its plan
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60
