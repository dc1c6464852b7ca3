# =============================================================================
# tools.mk - synthesis and layout commands of the build
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_COMMAND = gatesyn $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# Runs one script of flow/ in OpenROAD's Tcl and exits
PNR_COMMAND   = laypnr -exit

# The tree builder trades skew for slack unless a limit is given. 40 ps
# leaves 20 ps of the 60 ps limit for routing and extraction.
export CTS_ARGS = -max_skew 40

# Repair, reroute and extraction in rounds after detailed routing
export POST_DETAIL_ROUTE_TCL = tools/post_route.tcl

# Placement and routing of the SRAM clock trim's edits on the routed layout
export EDIT_ROUTE_TCL = tools/edit_route.tcl
