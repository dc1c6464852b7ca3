# =============================================================================
# final.tcl - fill, supplies and the final views of frltx
# =============================================================================

# The constraints are read once the wires are extracted, so that the port
# budgets count from the mean clock arrival that sign-off sees.
set ::clock_tree_built 1
set constraints_after_extraction 1
set stage_input trim
source [file dirname [info script]]/setup.tcl

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# Every row is filled, so that each n-well reaches a tap
filler_placement $filler_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------

# Timed by final_report.tcl, under each mode's constraints in a session of
# its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_design_area
