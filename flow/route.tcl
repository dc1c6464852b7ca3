# =============================================================================
# route.tcl - global and detailed routing of frltx
# =============================================================================

set ::clock_tree_built 1
set stage_input cts
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer

# The core_clk trunk keeps its layers, found by its rule
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers $trunk_layer_range {*}$trunk_nets
puts "Trunk nets on $trunk_layer_range: [llength $trunk_nets]"

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

global_route -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Slews are held under their limits with the margin used after the tree
repair_design -slew_margin $slew_margin

detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/congestion_repair.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# The make include names a script of the router's own commands for this step,
# where the router has one.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

check_antennas -report_file $build/antenna.rpt

write_db $build/route.odb
