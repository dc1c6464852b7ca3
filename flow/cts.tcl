# =============================================================================
# cts.tcl - clock trees of frltx
# =============================================================================

set stage_input place
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sram_clock.tcl

# SRAM clock copies are chosen against both loaded corners
set tree_scenes         {slow fast}
set sram_quick_arrivals 1
set late_derate         1.05
set early_derate        0.95

set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer

proc um {value} {
    return [ord::microns_to_dbu $value]
}

# -----------------------------------------------------------------------------
# Root muxes
# -----------------------------------------------------------------------------

# Each clock port drives the root mux of its tree. The muxes of dma_clk,
# reg_clk, bus_clk and phy_clk stand beside their pins, and bus_clk's tree
# runs up the band from its foot. core_clk's mux stands at the centre of its
# sinks, below.
proc root_mux {port} {
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        lappend loads [$iterm getInst]
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
        error "$port drives [llength $loads] cells, expected its root mux alone"
    }
    return [lindex $loads 0]
}

# Place beside a pin in um, a step into the core from the nearest edge
proc beside_pin {port} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set step [ord::microns_to_dbu 2.0]
    set gaps [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
        north { set y [expr {[$core yMax] - $step}] }
        south { set y [expr {[$core yMin] + $step}] }
        west  { set x [expr {[$core xMin] + $step}] }
        east  { set x [expr {[$core xMax] - $step}] }
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Centre of the box that holds the registers and gates of one root mux,
# reached through the clock gates, in um
proc sink_centre {mux} {
    set x_values {}
    set y_values {}
    set pending  [list [[$mux findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend x_values $x
            lappend y_values $y
            set gated [[$inst getMaster] findMTerm GCLK]
            if {$gated ne "NULL"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The core_clk mux stands at the centre of its sinks, so that its tree
# reaches the far corners in about 180 um. The port buffer at the north pin
# drives it over a trunk on M7.
set root_places [list core_clk {*}[sink_centre [root_mux core_clk]]]
foreach port {dma_clk reg_clk bus_clk phy_clk} {
    lappend root_places $port {*}[beside_pin $port]
}

foreach {port x y} $root_places {
    set mux [root_mux $port]
    $mux setLocation [um $x] [um $y]
    $mux setPlacementStatus PLACED
    set root_mux($port) $mux
    puts [format "Root mux of %-8s %-10s at %6.1f %6.1f um" $port [$mux getName] $x $y]
}
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM is clocked through a clock gate of its own, which the tree
# builder would put on a macro tree clocked well before the registers that
# the SRAM talks to. The gates are moved to their SRAM's clock pin and taken
# off the tree here, and clocked from the register leaves of the core_clk
# tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [[[$inst findITerm clk] getNet] getFirstOutput]
        if {$gate eq "NULL" || [[[$gate getInst] getMaster] findMTerm GCLK] eq "NULL"} {
            error "[$inst getName] is not clocked by a clock gate"
        }
        set gate [$gate getInst]
        lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
        set sram_gate($inst) $gate
        lappend srams $inst
    }
}
detailed_placement
puts "SRAM clock gates taken off the tree: [llength $srams]"

# -----------------------------------------------------------------------------
# Clock tree synthesis
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    {*}$::env(CTS_ARGS)

# -----------------------------------------------------------------------------
# Port to root mux
# -----------------------------------------------------------------------------

# The tree builder gives every clock its own root and leaf buffer, also
# where the port drives one mux two microns away. Those buffers are replaced
# by one strong buffer at the pin, which takes about 30 ps out of every
# functional tree. scan_clk keeps its tree to the five muxes.
foreach port {core_clk dma_clk phy_clk bus_clk reg_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set buffers  {}
    set pending  [list $port_net]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {$inst eq $root_mux($port)} {
                $iterm disconnect
                $iterm connect $port_net
            } elseif {[[$inst getMaster] findMTerm Y] ne "NULL" && [[$inst getMaster] findMTerm A] ne "NULL"} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell $clock_port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    puts "Buffers between $port and its mux: [llength $buffers] removed, one put at the pin"
}

# -----------------------------------------------------------------------------
# SRAMs on the register tree
# -----------------------------------------------------------------------------

# A leaf buffer of the ungated core_clk tree drives register clock pins and
# nothing else. Each SRAM gate gets a copy of the leaf buffer nearest its
# SRAM's clock pin, fed from the same net, so that the SRAM is clocked at
# about the latency of those registers.
set leaf_buffers {}
set pending      [list [[$root_mux(core_clk) findITerm Y] getNet]]
while {[llength $pending] > 0} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver    {}
    set registers 0
    set others    0
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $inst
        } elseif {[$master isSequential]} {
            incr registers
        } else {
            incr others
            if {[$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$registers > 0 && $others == 0 && $driver ne "" && [[$driver getMaster] findMTerm A] ne "NULL"} {
        lappend leaf_buffers $driver
    }
}
puts "Register leaf buffers of core_clk: [llength $leaf_buffers]"

foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest  {}
    set distance 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $gap < $distance} {
            set nearest  $leaf
            set distance $gap
        }
    }
    set name   [lindex [split [$sram getName] .] 0]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$name"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$sram_gate($sram) findITerm CLK] connect $net
    puts [format "%-22s copies %-28s %5.1f um away" $name [$nearest getName] [ord::dbu_to_microns $distance]]
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Propagated clocks
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Latency padding
# -----------------------------------------------------------------------------

# Late latency of the registers of one clock whose names match a pattern.
# scan_clk is held off while this is used, so that arrivals are those of the
# functional clocks.
# The spare flops have their clock pins tied low and carry no clock.
proc mean_latency {clock pattern} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name $pin]] && [clock_of $pin] eq $clock} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# One pad at the driver of a clock net, and its removal
proc insert_pad {net} {
    set block [ord::get_db_block]
    set pad   [$block findInst [get_full_name [insert_buffer -net $net -buffer_cell $::clock_pad_cell \
        -buffer_name clkpad -net_name clkpad]]]
    [[$pad findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    return $pad
}

proc remove_pad {pad} {
    set pad_in  [[$pad findITerm A] getNet]
    set pad_out [[$pad findITerm Y] getNet]
    foreach iterm [$pad_out getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $pad_in
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_out
    estimate_parasitics -placement
}

# Buffers are put at the driver of a clock net, one at a time, until the
# latency that a command measures is within clock_pad_balance ps of a target.
# A pad that takes the latency further from the target than it was is taken
# out again, because a pad that drives an SRAM pin adds about 40 ps.
proc pad_clock {net measure target} {
    for {set pads 0} {$pads < $::clock_pad_limit} {incr pads} {
        set latency [eval $measure]
        if {$target - $latency < $::clock_pad_balance} {
            break
        }
        set pad [insert_pad $net]
        if {abs([eval $measure] - $target) >= $target - $latency} {
            remove_pad $pad
            break
        }
    }
    puts [format "%-34s %d pads, %6.1f ps against %6.1f ps" $net $pads [eval $measure] $target]
}

# A copy that lands early for every choice is padded at its gate's clock
# input one buffer at a time while that gives the pin more room. Each pad
# takes the drive and threshold of sram_late_pads that gives the most room,
# since a pad's delay scales with the corner unlike the tree's.
proc pad_sram {net pin} {
    set db    [ord::get_db]
    set room  [sram_room $pin]
    for {set pads 0} {$pads < $::clock_pad_limit && $room < $::sram_room_goal} {incr pads} {
        set pad  [insert_pad $net]
        set best {}
        foreach cell $::sram_late_pads {
            $pad swapMaster [$db findMaster $cell]
            set padded [sram_room $pin]
            if {$best eq "" || $padded > [lindex $best 1]} {
                set best [list $cell $padded]
            }
        }
        lassign $best cell padded
        if {$padded <= $room} {
            remove_pad $pad
            break
        }
        $pad swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        puts [format "%-34s pad %-20s %+6.1f ps of room" $net $cell $padded]
        set room $padded
    }
    puts [format "%-34s %d pads, %+6.1f ps of room" $net $pads $room]
}

set_case_analysis 0 [get_ports scan_clk]

# The loader's registers on both clocks exchange data every cycle, so the dma
# tree is delayed to the latency of the core registers of the loader. The
# delay goes between the port and the mux, because the scan_clk tree was
# balanced to the dma tree as built and would otherwise reach the dma
# registers late in shift.
pad_clock [[[$block findBTerm dma_clk] getNet] getName] {mean_latency dma_clk *} \
    [mean_latency core_clk u_table_loader.*]

# Each SRAM is brought as deep into the core registers' latency spread as it
# goes at SS and FF together, by the level that feeds its copy, a small
# pad ahead of the copy or none, the copy's drive and the gate's drive. A
# choice made at SS alone left a pin outside the spread at FF, since the
# copy, gate and pad scale with the corner unlike the tree above them.
set began       [clock milliseconds]
set core_spread [register_spread]
set db          [ord::get_db]
dict for {scene ends} $core_spread {
    puts [format "core_clk registers at %-8s %6.1f to %6.1f ps" $scene {*}$ends]
}
puts [format "Spread of the registers found in %.1f s" [expr {([clock milliseconds] - $began) / 1000.0}]]

proc feed_copy {copy pad pad_net feed padded} {
    foreach iterm [list [$copy findITerm A] [$pad findITerm A]] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    if {$padded} {
        [$pad findITerm A] connect $feed
        [$copy findITerm A] connect $pad_net
    } else {
        [$copy findITerm A] connect $feed
    }
}

foreach sram $srams {
    set began  [clock milliseconds]
    set name   [lindex [split [$sram getName] .] 0]
    set pin    [get_pins [$sram getName]/clk]
    set gate   $sram_gate($sram)
    set copy   [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set feeds  [list [[$copy findITerm A] getNet]]
    for {set level 0} {$level < $sram_feed_levels} {incr level} {
        set driver [[lindex $feeds end] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm A] eq "NULL"} {
            break
        }
        lappend feeds [[[$driver getInst] findITerm A] getNet]
    }

    set pad [odb::dbInst_create $block [$db findMaster $sram_pad_cell] "clkpad_sram_$name"]
    $pad setLocation {*}[$copy getLocation]
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "clknet_sram_pad_$name"]
    $pad_net setSigType CLOCK
    [$pad findITerm Y] connect $pad_net

    # Where the nearest leaf is too early or late for every choice, the leaves
    # within sram_leaf_reach of the nearest one are tried as well
    set best {}
    foreach round {nearest others} {
        if {$round eq "others"} {
            if {[lindex $best 4] >= $sram_room_goal} {
                break
            }
            lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
            set nearest [[[lindex $feeds 0] getFirstOutput] getInst]
            set others  {}
            foreach leaf $leaf_buffers {
                lassign [$leaf getLocation] x y
                set gap [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                if {$leaf ne $nearest && $gap <= $sram_leaf_reach} {
                    lappend others [list $gap $leaf]
                }
            }
            set feeds {}
            foreach entry [lrange [lsort -real -index 0 $others] 0 [expr {$sram_leaf_count - 1}]] {
                set leaf [lindex $entry 1]
                lappend feeds [[$leaf findITerm A] getNet]
                set parent [[[$leaf findITerm A] getNet] getFirstOutput]
                if {$parent ne "NULL" && [[[$parent getInst] getMaster] findMTerm A] ne "NULL"} {
                    lappend feeds [[[$parent getInst] findITerm A] getNet]
                }
            }
        }
        foreach feed $feeds {
            foreach padded {0 1} {
                # Wires are estimated again only where the connections change,
                # since a swap keeps them, and an estimate each swap made the
                # search four times slower
                feed_copy $copy $pad $pad_net $feed $padded
                estimate_parasitics -placement
                foreach gate_cell $sram_gate_cells {
                    $gate swapMaster [$db findMaster $gate_cell]
                    foreach cell $sram_copy_cells {
                        $copy swapMaster [$db findMaster $cell]
                        set room [sram_room $pin]
                        if {$best eq "" || $room > [lindex $best 4]} {
                            set best [list $feed $padded $cell $gate_cell $room]
                        }
                    }
                }
            }
        }
    }
    lassign $best feed padded cell gate_cell room
    feed_copy $copy $pad $pad_net $feed $padded
    $copy swapMaster [$db findMaster $cell]
    $gate swapMaster [$db findMaster $gate_cell]
    if {!$padded} {
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
    }
    estimate_parasitics -placement
    puts [format "%-34s %-20s %-22s from %-28s %-6s %+6.1f ps of room" [$sram getName] $cell $gate_cell \
        [$feed getName] [expr {$padded ? "pad" : "no pad"}] $room]
    if {$room < $sram_room_goal} {
        pad_sram [[[$gate findITerm CLK] getNet] getName] $pin
    }
    puts [format "%-34s %s (%.1f s)" [$sram getName] [sram_arrivals $pin] \
        [expr {([clock milliseconds] - $began) / 1000.0}]]
}

unset_case_analysis [get_ports scan_clk]
detailed_placement

# -----------------------------------------------------------------------------
# Trunk and H-tree
# -----------------------------------------------------------------------------

# The trunk from the port buffer to the mux and the upper levels of the
# core_clk tree route on M6 and M7, the thickest signal layers, at twice
# the spacing, so that neighbours couple less into an edge that every core
# register sees. The kit's width table has no double width on these layers
# (0.032 um, then 0.16 um), so the rule keeps the width. A level is upper
# where its net drives no register or SRAM and spans at least
# trunk_span_min.
create_ndr -name $trunk_rule -spacing [list $trunk_layers *2]

# The root mux takes the clock on two pins, so a net can be reached twice
set trunk_nets {}
set pending    [list [list [[[$block findBTerm core_clk] getNet] getName] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending end] name level
    set pending [lrange $pending 0 end-1]
    if {[info exists visited($name)]} {
        continue
    }
    set visited($name) 1
    set net     [$block findNet $name]
    set leaf    0
    set outputs {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
            set leaf 1
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                set out_net [[[$iterm getInst] findITerm [$mterm getName]] getNet]
                if {$out_net ne "NULL"} {
                    lappend outputs [$out_net getName]
                }
            }
        }
    }
    if {$leaf} {
        continue
    }
    set box  [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span >= $trunk_span_min} {
        assign_ndr -ndr $trunk_rule -net $name
        lappend trunk_nets $name
        puts [format "Trunk level %2d %-36s %3d loads %6.1f um" $level $name \
            [expr {[llength [$net getITerms]] - 1}] $span]
    }
    foreach out_net $outputs {
        lappend pending [list $out_net [expr {$level + 1}]]
    }
}
set_net_routing -layers $trunk_layer_range {*}$trunk_nets
puts "core_clk nets on the trunk rule: [llength $trunk_nets]"

report_clock_skew -setup
report_clock_skew -hold

write_db $build/clock_tree.odb
