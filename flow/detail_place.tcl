# =============================================================================
# detail_place.tcl - repair and legal placement of the stitched design
# =============================================================================

set stage_input stitch
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
source [file dirname [info script]]/spares.tcl

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every data port gets a buffer at its pin, kept as it is: hold repair had
# turned a scan_in buffer that drives 14 fF of wire into a delay cell with a
# 311 ps slew. The buffers of the capture bus join the fence of the rank at
# their edge, which no other cell may enter.
buffer_ports -inputs -outputs

set fences {cap_in_* capture_south cap_out_* capture_north}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm A] eq "NULL" || [[$inst getMaster] findMTerm Y] eq "NULL"} {
            continue
        }
        set_dont_touch [get_cells [$inst getName]]
        foreach {pattern fence} $fences {
            if {[string match $pattern [$bterm getName]] && [$inst getGroup] eq "NULL"} {
                [$block findGroup $fence] addInst $inst
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Electrical repair and detailed placement
# -----------------------------------------------------------------------------

# The lockup latches and scan-out gates of the stitch stand on top of their
# neighbours until the legalizer moves them.
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

foreach inst $spares {
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    if {$x + 0.1 > $band_left && $x < $band_right} {
        error "spare cell [$inst getName] landed in the capture band at x = $x um"
    }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end

write_db  $build/place.odb
write_def $build/place.def
