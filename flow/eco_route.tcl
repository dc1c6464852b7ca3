# =============================================================================
# eco_route.tcl - detailed routing and repair of an ECO
# =============================================================================

set ::clock_tree_built 1
set stage_input place
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_settings.tcl

set block [ord::get_db_block]

# Start cells stay where they are. Repair may size them or add cells beside
# them, but moves only new cells.
set held {}
set handle [open $build/start_placed.txt]
while {[gets $handle name] >= 0} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
close $handle
puts "Start cells held: [llength $held]"

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# The wires of the start are loaded as they are, and only the nets that the
# change opened are routed, moving other wires where they must make way.
detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

set hold_margin $eco_hold_margin
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}
check_antennas -report_file $build/antenna.rpt

foreach inst $held {
    $inst setPlacementStatus PLACED
}
write_db $build/route.odb
