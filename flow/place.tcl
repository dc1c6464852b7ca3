# =============================================================================
# place.tcl - fences and global placement of frltx
# =============================================================================

set stage_input scan
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer

# Core coordinates in um
set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set band_left   [expr {$core_left + $control_width}]
set band_right  [expr {$band_left + $band_width}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# A fence is an exclusive region of one or more boxes {left bottom right top}
# in um and the group of cells that it holds.
proc make_fence {name boxes members} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "Fence $name: [llength $members] cells"
}

# -----------------------------------------------------------------------------
# Capture pipe membership
# -----------------------------------------------------------------------------

# Each capture rank takes its registers, the reset gate in front of each, and
# on the north rank the output inverter that synthesis leaves at the top
# level between the QN-only flop and its port.
foreach rank {south middle north} {
    set rank_cells($rank) {}
}
foreach inst [$block getInsts] {
    if {![regexp {^u_capture_pipe\.rank_(south|middle|north)\\?\[} [$inst getName] -> rank]} {
        continue
    }
    lappend rank_cells($rank) $inst
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match u_capture_pipe.* [$driver getName]]
            && ![[$driver getMaster] isSequential]} {
            lappend rank_cells($rank) $driver
        }
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]
            && [string first . [$load getName]] < 0
            && [llength [[[$load findITerm Y] getNet] getBTerms]] > 0} {
            lappend rank_cells($rank) $load
        }
    }
}

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

# The ranks sit at the foot, the middle and the head of the band. The rest
# of the capture pipe (reset fan-out) takes the band between them, and no
# other cell enters the band, whose vertical tracks carry the bus.
set south_top    [expr {$core_bottom + $rank_height}]
set middle_foot  [expr {$core_middle - $rank_height / 2}]
set middle_head  [expr {$core_middle + $rank_height / 2}]
set north_foot   [expr {$core_top - $rank_height}]
set rank_members [dict create]
foreach inst [concat $rank_cells(south) $rank_cells(middle) $rank_cells(north)] {
    dict set rank_members [$inst getName] 1
}
set spine_cells {}
foreach inst [$block getInsts] {
    if {[string match u_capture_pipe.* [$inst getName]] && ![dict exists $rank_members [$inst getName]]} {
        lappend spine_cells $inst
    }
}

make_fence capture_south  [list [list $band_left $core_bottom $band_right $south_top]] $rank_cells(south)
make_fence capture_middle [list [list $band_left $middle_foot $band_right $middle_head]] $rank_cells(middle)
make_fence capture_north  [list [list $band_left $north_foot $band_right $core_top]] $rank_cells(north)
make_fence capture_spine  [list [list $band_left $south_top $band_right $middle_foot] \
                                [list $band_left $middle_head $band_right $north_foot]] $spine_cells

# The control column and the PHY strip get no fence. A fence also keeps out
# every cell that is not a member, such as the SRAM wrapper gates and the
# port inverters that belong with these units, while the pins and the SRAMs
# draw the units to their columns anyway.

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $build/global_place.odb
