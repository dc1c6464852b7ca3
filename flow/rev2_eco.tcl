# =============================================================================
# rev2_eco.tcl - revision 2 in metal on release 1.3's routed database
# =============================================================================

set ::clock_tree_built 1
set stage_input start
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rev2_mapping.tcl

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

# Every cell of the start, fill included, with its master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

global_route -start_incremental

# The spares, and some start cells, are held against change by the tools
set mapped [dict create]
foreach {inst_name pin net_name} $rev2_connections {
    dict set mapped $inst_name 1
}
unset_dont_touch [get_cells [dict keys $mapped]]

set touched [dict create]
foreach {inst_name pin net_name} $rev2_connections {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match rev2_* $net_name]} {
            error "no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    dict set touched $net_name 1
}
puts "Pins connected: [expr {[llength $rev2_connections] / 3}], nets touched: [dict size $touched]"
set_dont_touch [get_cells [dict keys $mapped]]

# A net whose pins changed is routed afresh, so that no wire is left on a
# pin that has left it.
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "  touched $name ([llength [$net getITerms]] pins)"
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $build/antenna.rpt

# -----------------------------------------------------------------------------
# Base layers unchanged
# -----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "Cell changed: $name"
        incr changed
    }
}
if {$changed || [dict size $start_cells] != [llength [$block getInsts]]} {
    error "the ECO changed $changed cells, or their number"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chain report of the start, with the flop after its neighbour and the
# later flops of that chain numbered on
set input  [open $::env(REV2_START_CHAINS)]
set output [open $::env(REV2_CHAINS) w]
set shift 0
while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $rev2_chain && [string is integer -strict [lindex $fields 1]]} {
        set index [expr {[lindex $fields 1] + $shift}]
        puts $output [format "%-6s %-6s %-9s %-6s %s" $rev2_chain $index {*}[lrange $fields 2 end]]
        if {[lindex $fields 4] eq $rev2_chain_after} {
            incr index
            puts $output [format "%-6s %-6s %-9s %-6s %s" $rev2_chain $index core_clk QN $rev2_rearmed_flop]
            set shift 1
        }
    } else {
        puts $output $line
    }
}
close $input
close $output
if {!$shift} {
    error "$rev2_chain_after not found in chain $rev2_chain"
}

write_db $build/route.odb
