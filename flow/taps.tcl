# =============================================================================
# taps.tcl - well taps in every row segment
# =============================================================================

set stage_input floorplan
source [file dirname [info script]]/setup.tcl

# -----------------------------------------------------------------------------
# Tap pattern
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Untapped row segments
# -----------------------------------------------------------------------------

# The pattern leaves some row segments beside the SRAMs without a tap (in the
# lane channels and in the strips east of the control SRAMs and of the lane
# SRAM rows), and the placer would still fill them. Every such segment gets a
# tap at its west end here.
set block      [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [$tap_master getWidth]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}

set added   0
set removed 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set left  [$box xMin]
    set right [$box xMax]
    set y     [$box yMin]
    set tapped 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $left && $x < $right} {
                set tapped 1
                break
            }
        }
    }
    if {$tapped} {
        continue
    }
    if {$right - $left < $tap_width} {
        # Too short even for a tap, so nothing may be placed there.
        odb::dbRow_destroy $row
        incr removed
        continue
    }
    set tap [odb::dbInst_create $block $tap_master TAP_segment_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $left $y
    $tap setPlacementStatus FIRM
    incr added
}
puts "Taps added in row segments without one: $added, rows removed: $removed"

write_db $build/taps.odb
