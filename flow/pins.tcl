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
# the same x and on the same layer, even bits on M5 and odd bits on M7, so
# that its wire runs straight up the band. Each M7 slot is every second
# track; the M5 slots fall between them and step around the band's straps.
# The middle slot pair holds bus_clk and bus_rst_n.
lassign $bus_pin_layers even_layer odd_layer
set slot_count   289
set middle_slot  144
set odd_tracks   [tracks $odd_layer]
set even_tracks  [tracks $even_layer]
set odd_pitch    [expr {[lindex $odd_tracks 1] - [lindex $odd_tracks 0]}]
set even_pitch   [expr {[lindex $even_tracks 1] - [lindex $even_tracks 0]}]
set band_centre  [expr {$core_margin + $control_width + $band_width / 2}]
set window_left  [expr {$band_centre - $slot_count * $odd_pitch}]

set odd_slots {}
foreach position $odd_tracks {
    if {$position >= $window_left && [llength $odd_slots] < 2 * $slot_count} {
        lappend odd_slots $position
    }
}
set odd_slots [lmap {first second} $odd_slots {set first}]

set strap_edges {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $even_layer} {
                lappend strap_edges [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape xMax]]]
            }
        }
    }
}

set even_slots {}
set previous   -1.0
foreach odd_position $odd_slots {
    set lowest [expr {max($odd_position + $odd_pitch / 2 - $even_pitch / 2, $previous + 2 * $even_pitch)}]
    foreach position $even_tracks {
        if {$position < $lowest} {
            continue
        }
        set blocked 0
        foreach edges $strap_edges {
            lassign $edges strap_left strap_right
            if {$position > $strap_left - 2 * $even_pitch && $position < $strap_right + 2 * $even_pitch} {
                set blocked 1
            }
        }
        if {!$blocked} {
            break
        }
    }
    lappend even_slots $position
    set previous $position
}

# Every bus pin is snapped onto the die edge, which the pin placer would
# otherwise report once a pin.
suppress_message PPL 70

for {set bit 0} {$bit < 576} {incr bit} {
    set slot [expr {$bit / 2 < $middle_slot ? $bit / 2 : $bit / 2 + 1}]
    if {$bit % 2 == 0} {
        set layer $even_layer
        set x     [lindex $even_slots $slot]
    } else {
        set layer $odd_layer
        set x     [lindex $odd_slots $slot]
    }
    if {$bit < 512} {
        set input  "cap_in_data\[$bit\]"
        set output "cap_out_data\[$bit\]"
    } else {
        set input  "cap_in_ecc\[[expr {$bit - 512}]\]"
        set output "cap_out_ecc\[[expr {$bit - 512}]\]"
    }
    place_pin -pin_name $input  -layer $layer -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name $output -layer $layer -location [list $x $die_height] -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Clocks and resets
# -----------------------------------------------------------------------------

place_pin -pin_name bus_clk   -layer $odd_layer  -location [list [lindex $odd_slots $middle_slot] 0] -force_to_die_boundary
place_pin -pin_name bus_rst_n -layer $even_layer -location [list [lindex $even_slots $middle_slot] 0] -force_to_die_boundary

# core_clk and dma_clk enter together at the middle of the north edge, so
# that the core tree reaches both ends of the block.
set middle_x [expr {$die_width / 2}]
place_pin -pin_name core_clk   -layer M7 -location [list [nearest_track M7 [expr {$middle_x - 1.0}]] $die_height] -force_to_die_boundary
place_pin -pin_name dma_clk    -layer M7 -location [list [nearest_track M7 [expr {$middle_x + 1.0}]] $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [nearest_track M5 [expr {$middle_x - 3.0}]] $die_height] -force_to_die_boundary
place_pin -pin_name dma_rst_n  -layer M5 -location [list [nearest_track M5 [expr {$middle_x + 3.0}]] $die_height] -force_to_die_boundary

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
set east_y [expr {$die_height / 2}]
place_pin -pin_name reg_clk   -layer $side_pin_layer -location [list 0 [nearest_track $side_pin_layer [expr {$west_y + 1.0}]]] -force_to_die_boundary
place_pin -pin_name reg_rst_n -layer $side_pin_layer -location [list 0 [nearest_track $side_pin_layer [expr {$west_y + 3.0}]]] -force_to_die_boundary
place_pin -pin_name scan_clk  -layer $side_pin_layer -location [list 0 [nearest_track $side_pin_layer [expr {$west_y - 1.0}]]] -force_to_die_boundary
place_pin -pin_name phy_clk   -layer $side_pin_layer -location [list $die_width [nearest_track $side_pin_layer $east_y]] -force_to_die_boundary
place_pin -pin_name phy_rst_n -layer $side_pin_layer -location [list $die_width [nearest_track $side_pin_layer [expr {$east_y + 2.0}]]] -force_to_die_boundary

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

# The table load, register and test ports face the control column on the
# west edge, the lane words go east toward the PHY.
set_io_pin_constraint -pin_names [get_ports {axis_* csr_* test_mode scan_en scan_in* scan_out*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {phy_tx_*}] -region right:*

place_pins -hor_layers $side_pin_layer -ver_layers $even_layer -corner_avoidance $core_margin

write_db $build/pins.odb
