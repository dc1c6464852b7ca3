# =============================================================================
# scan_stitch.tcl - scan chains by clock domain and location
# =============================================================================

set stage_input global_place
source [file dirname [info script]]/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chain plan
# -----------------------------------------------------------------------------

# First chain, last chain and root clocks of each group. dma_clk comes first
# so that the loader flops in the control column start chain 0 near the west
# pins, and the group passes between its two trees only once.
set chain_groups {
    {0  11 {dma_clk core_clk}}
    {12 13 {bus_clk}}
    {14 14 {phy_clk}}
    {15 15 {reg_clk}}
}

# -----------------------------------------------------------------------------
# Clock domain of every sequential cell
# -----------------------------------------------------------------------------

# Each root clock is followed forward through the root mux, buffers,
# inverters and clock gates (CLK to GCLK) to the clock pins of flops, latches
# and SRAMs. scan_clk is not followed, since it only enters the root muxes.
set domain_of [dict create]
foreach group $chain_groups {
    foreach root [lindex $group 2] {
        set pending [list [[$block findBTerm $root] getNet]]
        set visited [dict create]
        while {[llength $pending] > 0} {
            set net     [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $visited [$net getId]]} {
                continue
            }
            dict set visited [$net getId] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst     [$iterm getInst]
                set master   [$inst getMaster]
                set is_clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
                if {[$master findMTerm GCLK] ne "NULL"} {
                    if {$is_clock} {
                        lappend pending [[$inst findITerm GCLK] getNet]
                    }
                } elseif {[$master isBlock] || [$master isSequential]} {
                    if {!$is_clock && ![$master isBlock]} {
                        continue
                    }
                    set name [$inst getName]
                    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $root} {
                        error "$name is clocked by both [dict get $domain_of $name] and $root"
                    }
                    dict set domain_of $name $root
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan flops of each domain
# -----------------------------------------------------------------------------

# The reset synchronizer flops keep their asynchronous reset and have no scan
# twin, so only cells with an SI pin are collected.
set flops_of [dict create]
set total    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
        error "scan flop $name has no functional clock"
    }
    if {![string match SDFH* [$master getName]]} {
        error "scan flop $name ([$master getName]) is not rising-edge, which the chain order does not handle"
    }
    dict lappend flops_of [dict get $domain_of $name] $inst
    incr total
}
puts "Scan flops: $total"

# -----------------------------------------------------------------------------
# Crossing receivers
# -----------------------------------------------------------------------------

# A flop whose data comes from a cell of another clock group, such as the
# first stage of a synchronizer, must not end a chain: the scan-out port
# would load it and the crossing check rejects that.
proc is_crossing_receiver {inst roots} {
    set pending [list [[$inst findITerm D] getNet]]
    set visited [dict create]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$iterm getInst]
            set name   [$driver getName]
            if {[dict exists $::domain_of $name]} {
                if {[dict get $::domain_of $name] ni $roots} {
                    return 1
                }
            } elseif {[[$driver getMaster] findMTerm GCLK] eq "NULL"} {
                foreach input [$driver getITerms] {
                    if {[$input getIoType] eq "INPUT"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Each chain takes one horizontal strip of its group, the strips equal in
# flop count. It runs east along the lower half of the strip and back west
# along the upper half, so that both ends lie near the scan ports on the west
# edge. In a group of two roots the first root's flops of the strip lead,
# north to south down the control column, so that a chain passes between the
# two trees once and next to where the second part starts.
# Within a half the flops run in columns of column_width, up and down in
# turn, which keeps the hops short in tall strips such as the capture ranks.
set column_width [ord::microns_to_dbu 2.0]

proc column_order {items direction} {
    set keyed {}
    foreach item $items {
        set column [expr {$direction * ([lindex $item 0] / $::column_width)}]
        set y      [lindex $item 1]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc strip_order {items} {
    set count [llength $items]
    set items [lsort -integer -index 1 $items]
    return [concat [column_order [lrange $items 0 [expr {$count / 2 - 1}]] 1] \
                   [column_order [lrange $items [expr {$count / 2}] end] -1]]
}

set chains [dict create]
foreach group $chain_groups {
    lassign $group first last roots
    set keyed {}
    foreach root $roots {
        set rank [lsearch $roots $root]
        foreach inst [dict get $flops_of $root] {
            set box [$inst getBBox]
            lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                [expr {([$box yMin] + [$box yMax]) / 2}] $rank $inst]
        }
    }
    set keyed [lsort -integer -index 1 $keyed]

    set count [expr {$last - $first + 1}]
    set size  [expr {[llength $keyed] / $count}]
    set extra [expr {[llength $keyed] % $count}]
    set start 0
    for {set chain $first} {$chain <= $last} {incr chain} {
        set length [expr {$size + ($chain - $first < $extra ? 1 : 0)}]
        set strip  [lrange $keyed $start [expr {$start + $length - 1}]]
        incr start $length

        set leading  {}
        set trailing {}
        foreach item $strip {
            if {[llength $roots] > 1 && [lindex $item 2] == 0} {
                lappend leading $item
            } else {
                lappend trailing $item
            }
        }
        set flops {}
        foreach item [concat [lsort -integer -decreasing -index 1 $leading] [strip_order $trailing]] {
            lappend flops [lindex $item 3]
        }

        lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] in_found in_x in_y
        lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] out_found out_x out_y
        lassign [[lindex $flops 0] getLocation] head_x head_y
        lassign [[lindex $flops end] getLocation] tail_x tail_y
        set forward [expr {abs($in_x - $head_x) + abs($in_y - $head_y) + abs($out_x - $tail_x) + abs($out_y - $tail_y)}]
        set reverse [expr {abs($in_x - $tail_x) + abs($in_y - $tail_y) + abs($out_x - $head_x) + abs($out_y - $head_y)}]
        if {$reverse < $forward} {
            set flops [lreverse $flops]
        }

        set end [expr {[llength $flops] - 1}]
        while {[is_crossing_receiver [lindex $flops $end] $roots]} {
            incr end -1
        }
        if {$end != [llength $flops] - 1} {
            set moved [lindex $flops $end]
            set flops [concat [lreplace $flops $end $end] [list $moved]]
        }
        dict set chains $chain $flops
    }
}

# -----------------------------------------------------------------------------
# scan_out drivers
# -----------------------------------------------------------------------------

# The RTL holds scan_out low. Each tie cell or buffer that drove a port is
# removed once nothing else uses it, together with the nets left empty.
proc remove_unloaded {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return
    }
    set nets    {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    lappend drivers [$other getInst]
                }
            }
        }
        lappend nets $net
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    foreach driver [lsort -unique $drivers] {
        remove_unloaded $driver
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set scan_en_net   [[$block findBTerm scan_en] getNet]
set test_mode_net [[$block findBTerm test_mode] getNet]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]

proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_from_[$inst getName]"]
        }
        return $iterm
    }
}

proc place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setOrient [$neighbour getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The scan pins held constants before, through buffers that timing-driven
# placement added. Their drivers are removed once the chains leave them
# without a load.
set released {}

proc release {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            lappend ::released [[$other getInst] getName]
        }
    }
    $iterm disconnect
}

set report [open $build/chains.txt w]
puts $report [format "%-6s %-6s %-9s %-6s %s" chain index domain output instance]

puts [format "%-6s %-6s %-8s %-10s %s" chain flops lockups wire_um domains]
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set link    [$in_term getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $link
    }

    set previous {}
    set lockups  0
    set wire     0
    set domains  {}
    set index    0
    foreach inst $flops {
        set domain [dict get $domain_of [$inst getName]]
        if {$domain ni $domains} {
            lappend domains $domain
        }

        # The lockup latch is open while the launching clock is low, so the
        # capturing tree sees the bit half a scan cycle late.
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
            place_beside $latch $previous
            [$latch findITerm D] connect $link
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set link [odb::dbNet_create $block "scan_lockup_${chain}_${index}_output"]
            [$latch findITerm Q] connect $link
            puts $report "# lockup latch [$latch getName] from $previous_domain to $domain"
            incr lockups
        }

        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            release $scan_in
        }
        $scan_in connect $link
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_en_net} {
            if {[$enable getNet] ne "NULL"} {
                release $enable
            }
            $enable connect $scan_en_net
        }

        if {$previous ne ""} {
            lassign [$previous getLocation] previous_x previous_y
            lassign [$inst getLocation] x y
            set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set output          [scan_output $inst]
        set link            [$output getNet]
        set previous        $inst
        set previous_domain $domain
        puts $report [format "%-6d %-6d %-9s %-6s %s" $chain $index $domain [[$output getMTerm] getName] [$inst getName]]
        incr index
    }

    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_term getNet]
    set drivers  {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    foreach driver $drivers {
        remove_unloaded $driver
    }
    # scan_out is the last bit ANDed with test_mode, so that it stays 0 in
    # functional mode as in the RTL and never shows a flop without reset.
    # scan_en would serve as well but makes a path from port to port, which
    # the layout constraints time since they leave scan_en free.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    place_beside $gate $previous
    [$gate findITerm A] connect $link
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $out_net

    puts [format "%-6d %-6d %-8d %-10.0f %s" $chain [llength $flops] $lockups \
        [ord::dbu_to_microns $wire] [join $domains ,]]
}
close $report

set instances [llength [$block getInsts]]
foreach name [lsort -unique $released] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        remove_unloaded $inst
    }
}
puts "Cells left without a load by the chains and removed: [expr {$instances - [llength [$block getInsts]]}]"

global_connect

write_db $build/stitch.odb
