# =============================================================================
# pins.tcl - pin placement of frltx
# =============================================================================

set stage_input pdn
source [file dirname [info script]]/setup.tcl

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Track positions in um of a vertical (x) or horizontal (y) layer
proc tracks {layer} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set result {}
    foreach position $positions {
        lappend result [ord::dbu_to_microns $position]
    }
    return $result
}

proc nearest_track {layer coordinate} {
    set best [lindex [tracks $layer] 0]
    foreach position [tracks $layer] {
        if {abs($position - $coordinate) < abs($best - $coordinate)} {
            set best $position
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Capture bus
# -----------------------------------------------------------------------------

# Bit n of the bus enters on the south edge and leaves on the north edge at
# the same x, so that its wire runs straight up the band. Every north and
# south pin takes one vertical layer: with two, no mirrored origin puts the
# pins of both on the top's tracks. The bits fill consecutive tracks, odd bit
# ahead of even, and the middle pair holds bus_clk and bus_rst_n.
set slot_count   289
set middle_slot  144
set edge_tracks  [tracks $edge_pin_layer]
set edge_pitch   [expr {[lindex $edge_tracks 1] - [lindex $edge_tracks 0]}]
set band_centre  [expr {$core_margin + $control_width + $band_width / 2}]
set window_left  [expr {$band_centre - $slot_count * $edge_pitch}]

set slots {}
foreach position $edge_tracks {
    if {$position >= $window_left && [llength $slots] < 2 * $slot_count} {
        lappend slots $position
    }
}

# Every bus pin is snapped onto the die edge, which the pin placer would
# otherwise report once a pin.
suppress_message PPL 70

for {set bit 0} {$bit < 576} {incr bit} {
    set slot [expr {$bit / 2 < $middle_slot ? $bit / 2 : $bit / 2 + 1}]
    set x    [lindex $slots [expr {2 * $slot + 1 - $bit % 2}]]
    if {$bit < 512} {
        set input  "cap_in_data\[$bit\]"
        set output "cap_out_data\[$bit\]"
    } else {
        set input  "cap_in_ecc\[[expr {$bit - 512}]\]"
        set output "cap_out_ecc\[[expr {$bit - 512}]\]"
    }
    place_pin -pin_name $input  -layer $edge_pin_layer -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name $output -layer $edge_pin_layer -location [list $x $die_height] -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Clocks and resets
# -----------------------------------------------------------------------------

place_pin -pin_name bus_clk   -layer $edge_pin_layer -location [list [lindex $slots [expr {2 * $middle_slot}]] 0] -force_to_die_boundary
place_pin -pin_name bus_rst_n -layer $edge_pin_layer -location [list [lindex $slots [expr {2 * $middle_slot + 1}]] 0] -force_to_die_boundary

# core_clk and dma_clk enter together at the middle of the north edge, so
# that the core tree reaches both ends of the block.
set middle_x [expr {$die_width / 2}]
place_pin -pin_name core_clk   -layer $edge_pin_layer -location [list [nearest_track $edge_pin_layer [expr {$middle_x - 1.0}]] $die_height] -force_to_die_boundary
place_pin -pin_name dma_clk    -layer $edge_pin_layer -location [list [nearest_track $edge_pin_layer [expr {$middle_x + 1.0}]] $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $edge_pin_layer -location [list [nearest_track $edge_pin_layer [expr {$middle_x - 3.0}]] $die_height] -force_to_die_boundary
place_pin -pin_name dma_rst_n  -layer $edge_pin_layer -location [list [nearest_track $edge_pin_layer [expr {$middle_x + 3.0}]] $die_height] -force_to_die_boundary

# reg_clk and scan_clk sit between the control SRAM stacks on the west edge,
# phy_clk at the middle of the east edge.
set sequence_top 0.0
set log_bottom   $die_height
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match u_sequence_table_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set sequence_top [expr {max($sequence_top, [ord::dbu_to_microns [$box yMax]])}]
    } elseif {[string match u_fault_log_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set log_bottom [expr {min($log_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set west_y [expr {($sequence_top + $log_bottom) / 2}]
if {[info exists west_clock_y]} {
    set west_y $west_clock_y
}
set east_y [expr {$die_height / 2}]
if {[info exists east_clock_y]} {
    set east_y $east_clock_y
}
place_pin -pin_name reg_clk   -layer $side_pin_layer -location [list 0 [nearest_track $side_pin_layer [expr {$west_y + 1.0}]]] -force_to_die_boundary
place_pin -pin_name reg_rst_n -layer $side_pin_layer -location [list 0 [nearest_track $side_pin_layer [expr {$west_y + 3.0}]]] -force_to_die_boundary
place_pin -pin_name scan_clk  -layer $side_pin_layer -location [list 0 [nearest_track $side_pin_layer [expr {$west_y - 1.0}]]] -force_to_die_boundary
place_pin -pin_name phy_clk   -layer $side_pin_layer -location [list $die_width [nearest_track $side_pin_layer $east_y]] -force_to_die_boundary
place_pin -pin_name phy_rst_n -layer $side_pin_layer -location [list $die_width [nearest_track $side_pin_layer [expr {$east_y + 2.0}]]] -force_to_die_boundary

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

# The table load, register and test ports face the control column on the
# west edge, the lane words go east toward the PHY. The pin placer put them
# there for release 1.1 from the netlist of the day, and any later netlist
# moved them, so they stand where release 1.1 has them and a top built on its
# abstract fits every later layout.
source [file dirname [info script]]/side_pins.tcl

# The frozen boxes stand on release 1.1's die, 231.552 um wide. On a wider
# die (LP's) the east pins move with the east edge and keep their heights.
set east_shift [expr {[$die xMax] - 231552}]

foreach entry $side_pins {
    lassign $entry name layer left bottom right top
    if {$left > 0} {
        incr left  $east_shift
        incr right $east_shift
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [llength [$port getBPins]] > 0} {
        error "$name is no port without a pin"
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
    $pin setPlacementStatus PLACED
}

foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
        error "[$port getName] has no pin"
    }
}

write_db $build/pins.odb
