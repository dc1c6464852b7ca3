# =============================================================================
# cts_repair.tcl - setup and hold repair on the clock trees
# =============================================================================

set ::clock_tree_built 1
set stage_input clock_tree
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer

report_clock_skew -setup
report_clock_skew -hold

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

# The spare flops stay off the tree's dont_touch list until the tree stands.
# Repair then took LP's LVT spare flops to RVT, which no path asked for, so
# they are held from here on like the other spares.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend spare_flops [$inst getName]
    }
}
set_dont_touch [get_cells $spare_flops]
puts "Spare flops held: [llength $spare_flops]"

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

# The delay cells give about 50 ps in a tenth of the area of a buffer chain,
# so they are freed for hold repair alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Hold cells are weak drivers, and the slowest of them drove an SRAM input
# 6 ps over its slew limit at sign-off, so slews are held 10 % under it.
repair_design -slew_margin $slew_margin

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

write_db  $build/cts.odb
write_def $build/cts.def
