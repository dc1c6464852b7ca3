# =============================================================================
# eco_place.tcl - netlist change, new cells and spares on the start
# =============================================================================

set ::clock_tree_built 1
set stage_input start
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer

set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers $trunk_layer_range {*}$trunk_nets

set start_status [dict create]
set start_master [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place  [$inst getName] [$inst getLocation]
}

# -----------------------------------------------------------------------------
# New netlist
# -----------------------------------------------------------------------------

# Routes of the nets that the change touches are updated when the session of
# edits closes. The make include names the script of the router's own
# command that takes the new netlist.
global_route -start_incremental
source [file dirname [info script]]/eco_rule_patch.tcl
source $::env(ECO_NETLIST_TCL)

# A gate of the new netlist may take the name of a start gate of another
# cell and place. It is a new cell, and is renamed so that the start's gate
# counts as removed.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] ne [[$inst getMaster] getName]} {
        $inst rename ${name}_eco
    }
}

set report   [open $build/eco_cells.txt w]
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
        puts $report [list added $name [[$inst getMaster] getName]]
        lappend new_cells $inst
    } elseif {[dict get $start_place $name] ne [$inst getLocation]} {
        puts $report [list moved $name [dict get $start_place $name] [$inst getLocation]]
    }
}
set removed 0
dict for {name master} $start_master {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $master]} {
        puts $report [list removed $name $master]
        incr removed
    }
}
close $report
puts "New cells: [llength $new_cells], start cells removed: $removed"

# -----------------------------------------------------------------------------
# Start cells held
# -----------------------------------------------------------------------------

remove_fillers

# A start cell that the netlist change gave another size or place is left
# free, so that it is legalized with the new cells.
proc hold_start {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name] && [dict get $::start_status $name] eq "PLACED" &&
            [dict get $::start_master $name] eq [[$inst getMaster] getName] &&
            [dict get $::start_place $name] eq [$inst getLocation]} {
            $inst setPlacementStatus $status
        }
    }
}
hold_start LOCKED

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Each region gets groups in proportion to the cell area of its units. Its
# cells, outside the capture band, are halved again and again along the
# longer side, the counts split alike, and each group stands at the centre
# of its part, so that groups are densest where the logic is.
set core        [$block getCoreArea]
set band_left   [expr {[ord::dbu_to_microns [$core xMin]] + $control_width}]
set band_right  [expr {$band_left + $band_width}]

proc unit_of {name} {
    return [lindex [split [string map {\\ {}} $name] .] 0]
}

proc split_points {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set total [llength $points]
        return [list [list [expr {$x / $total}] [expr {$y / $total}]]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set first  [expr {$count / 2}]
    set cut    [expr {[llength $sorted] * $first / $count}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set region_area   [dict create]
set region_points [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![dict exists $start_master [$inst getName]]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    foreach {region patterns} $spare_regions {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                if {![dict exists $region_area $region]} {
                    dict set region_area $region 0.0
                }
                dict set region_area $region [expr {[dict get $region_area $region] +
                    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                lassign [$inst getLocation] x y
                set x [ord::dbu_to_microns $x]
                if {$x < $band_left || $x > $band_right} {
                    dict lappend region_points $region [list $x [ord::dbu_to_microns $y]]
                }
                break
            }
        }
    }
}

set total_area [tcl::mathop::+ {*}[dict values $region_area]]
set left_over  $spare_groups
set regions    [dict keys $spare_regions]
set spares     {}
foreach region $regions {
    set count [expr {$region eq [lindex $regions end] ? $left_over :
                     round($spare_groups * [dict get $region_area $region] / $total_area)}]
    incr left_over -$count
    set index 0
    foreach centre [split_points [dict get $region_points $region] $count] {
        lassign $centre x y
        set prefix spare_${region}_$index
        set low [odb::dbNet_create $block ${prefix}_low]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${prefix}_tie]
        [$tie findITerm L] connect $low
        set group [list $tie]
        foreach {cell count_of} $spare_group {
            for {set n 0} {$n < $count_of} {incr n} {
                set kind [string tolower [lindex [split $cell _] 0]]
                set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$n]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
                        $iterm connect $low
                    }
                }
                lappend group $inst
            }
        }
        foreach inst $group {
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
        }
        lappend spares {*}$group
        incr index
    }
    puts [format "Spare groups %-10s %3d   (%.0f um2 of cells)" $region $index [dict get $region_area $region]]
}
set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
global_connect

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------

detailed_placement -max_displacement $eco_displacement
check_placement -verbose

foreach inst [concat $new_cells $spares] {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    if {[string match spare_* [$inst getName]] && $x + 0.1 > $band_left && $x < $band_right} {
        error "spare cell [$inst getName] landed in the capture band at x = $x um"
    }
}

# -----------------------------------------------------------------------------
# Repair of the new logic
# -----------------------------------------------------------------------------

# The new cells come in at the drives of synthesis, and the re-arm pulse
# reaches all 33 rules. Slews and loads are repaired on placement wires,
# with the start cells still held in place. Setup and hold wait for the
# extracted routes: on placement wires a repair of four scan-shift
# endpoints 8 ps short resized 389 cells and added 222 buffers.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $slew_margin
detailed_placement -max_displacement $eco_displacement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

hold_start PLACED
global_route -end_incremental

# Later steps hold the same cells
set held [open $build/start_placed.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED" &&
        [dict get $start_place $name] eq [$inst getLocation]} {
        puts $held $name
    }
}
close $held
write_db $build/place.odb
write_def $build/place.def
