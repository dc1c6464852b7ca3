# ==============================================================================
# frltx_eco.toml - sign-off of release 1.3, an ECO on release 1.2
# ==============================================================================

# The start, release 1.2's routed database, and the exceptions of the frozen
# check are generated (make eco-frozen) from the start and the ECO's layout.
include = ["signoff/frltx.limits.toml", "signoff/frltx_common.toml", "signoff/frltx_eco_frozen.toml"]
design  = "$build/eco/design.json"
patience = 3

# The build folder of the flow, as make's BUILD (signoff run ... -D build=DIR).
# The ECO's sources and layout lie in its eco folder.
[vars]
build = "build/flow"

[files]
synth = "$build/eco/synth.v"
def   = "$build/eco/final.def"
gds   = "$build/eco/final.gds"

# ------------------------------------------------------------------------------
# Goals of the ECO, from its plan
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 650
