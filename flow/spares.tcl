# =============================================================================
# spares.tcl - spare cell groups spread by region
# =============================================================================

# Sourced by detail_place.tcl after global placement and the scan stitch, so
# that no spare joins a chain. Each region gets groups in proportion to the
# cell area of its units. Its cells outside the capture band are halved again
# and again along the longer side, the counts split alike, and each group
# stands at the centre of its part, so that groups are densest where the
# logic is. The legalizer then takes them to rows nearby.

set db          [ord::get_db]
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

# -----------------------------------------------------------------------------
# Logic of each region
# -----------------------------------------------------------------------------

set region_area   [dict create]
set region_points [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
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

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Every input of a group, the flop's clock too, is tied low by the group's
# own tie cell. The gates are kept from repair. The flop stays free, since
# the tree builder stops on a flop that is kept, and has no load to repair.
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

set kept {}
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
global_connect
