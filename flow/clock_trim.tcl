# =============================================================================
# clock_trim.tcl - SRAM clock copies trimmed on the routed, extracted layout
# =============================================================================

# The tree stage chooses each SRAM's clock copy on estimated wires. Routed
# and extracted, the SRAM pins then land up to 18 ps off where the estimate
# put them within the registers' spread, and some fell outside it. Here each
# SRAM pin with less than sram_trim_goal ps of room at some corner gets the
# drives of its copy and gate that give it the most room on extracted wires,
# and the changed cells are placed and their nets routed again.
set ::clock_tree_built 1
set constraints_after_extraction 1
set stage_input  route
set flow_corners {slow SS typical TT fast FF}
set tree_scenes  {slow typical fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sram_clock.tcl

# The make include names a script of the router's own commands that places
# and routes edits on a routed layout (edits_open, edits_route, edits_close)
if {![info exists ::env(EDIT_ROUTE_TCL)] || $::env(EDIT_ROUTE_TCL) eq ""} {
    error "EDIT_ROUTE_TCL names no script that places and routes edits"
}
source $::env(EDIT_ROUTE_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer

# Extracted wires go to the timer through a SPEF file for every corner, as
# the clock report and the sign-off read them
proc read_extraction {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/trim.spef
    foreach corner [dict keys $::flow_corners] {
        read_spef -corner $corner $::build/trim.spef
    }
}

read_extraction
read_sdc constraints/frltx_func.sdc

# -----------------------------------------------------------------------------
# SRAM copies and gates
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        lappend srams $inst
    }
}

proc report_rooms {title} {
    puts $title
    foreach sram $::srams {
        set pin [get_pins [$sram getName]/clk]
        puts [format "  %-34s %+6.1f ps of room  %s" [$sram getName] [sram_room $pin] [sram_arrivals $pin]]
    }
}

set core_spread [register_spread]
dict for {scene ends} $core_spread {
    puts [format "core_clk registers at %-8s %6.1f to %6.1f ps" $scene {*}$ends]
}
report_rooms "SRAM clock pins as routed"

# A trim loads the tree nets that other copies hang on, so rounds go on while
# a pin is short of room, up to sram_trim_rounds
edits_open

set trimmed 0
for {set round 1} {$round <= $sram_trim_rounds} {incr round} {
    set edits 0
    foreach sram $srams {
        set pin  [get_pins [$sram getName]/clk]
        set room [sram_room $pin]
        if {$room >= $sram_trim_goal} {
            continue
        }
        set name [lindex [split [$sram getName] .] 0]
        set copy [$block findInst clkbuf_sram_$name]
        set gate [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
        set best [list [[$copy getMaster] getName] [[$gate getMaster] getName] $room]
        foreach gate_cell $sram_gate_cells {
            $gate swapMaster [$db findMaster $gate_cell]
            foreach cell $sram_copy_cells {
                $copy swapMaster [$db findMaster $cell]
                set tried [sram_room $pin]
                if {$tried > [lindex $best 2]} {
                    set best [list $cell $gate_cell $tried]
                }
            }
        }
        lassign $best cell gate_cell tried
        $copy swapMaster [$db findMaster $cell]
        $gate swapMaster [$db findMaster $gate_cell]
        puts [format "round %d  %-34s %-20s %-22s %+6.1f ps of room, %+6.1f before" $round [$sram getName] \
            $cell $gate_cell $tried $room]
        if {$tried > $room} {
            incr edits
        }
    }
    if {$edits == 0} {
        break
    }

    # Placement, routing and extraction of the round's edits
    set result [edits_route $min_routing_layer $max_routing_layer $platform/rcx_patterns.rules]
    puts "round $round: $edits edits placed and routed: $result"
    read_extraction
    set core_spread [register_spread]
    incr trimmed $edits
}
edits_close
puts "SRAM copies trimmed: $trimmed"
report_rooms "SRAM clock pins as trimmed"

check_placement -verbose
write_db $build/trim.odb
