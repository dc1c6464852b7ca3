# =============================================================================
# post_route.tcl - laypnr repair on extracted wires after routing
# =============================================================================

# repair_routed_timing repairs setup and hold on extracted wires, reroutes
# and extracts again in rounds, and takes back a round that loses. Every net
# is extracted exactly, since the quick reading of the others left 12 ps of
# setup that the final extraction found. The delay cells are freed for it as
# for hold repair on estimates.
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact]
set_dont_use $hold_cells

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
