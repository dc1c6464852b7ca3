# =============================================================================
# floorplan.tcl - outline, rows and SRAM placement of frltx
# =============================================================================

source [file dirname [info script]]/setup.tcl

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------

# Cell area as it will stand after the scan swap, which puts an SDFH or SDFL
# flop in place of each DFFHQN or DFFLQN flop of synthesis
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [$master getName] -> edge drive vt]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is the one of RTL freeze. Rows come in multiples of eight,
# which keeps the SRAMs along the north edge on the M4 track grid.
set site_width  0.054
set row_height  0.27
lassign $die_box  die_left die_bottom die_right die_top
lassign $core_box core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_sites  [expr {round($core_width / $site_width)}]
set core_rows   [expr {round($core_height / $row_height)}]
if {$core_rows % 8 != 0 || abs($core_rows * $row_height - $core_height) > 1e-6 \
        || abs($core_sites * $site_width - $core_width) > 1e-6} {
    error "core box $core_box is not a whole number of sites and of eight rows"
}

puts [format "Cells %.1f um2 after the scan swap, SRAMs %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um, utilization %.1f %%" \
    $core_width $core_height $core_sites $core_rows [expr {$die_right - $die_left}] \
    [expr {$die_top - $die_bottom}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM placement
# -----------------------------------------------------------------------------

# Each SRAM wrapper holds one macro, found by the wrapper's instance name. MY
# turns the pins, which sit on the west edge in R0, to the east.
set ::srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set ::srams [lindex [split [$inst getName] .] 0] $inst
    }
}
if {[dict size $::srams] != 20} {
    error "expected 20 SRAMs, found [dict size $::srams]"
}

proc sram_width {wrapper} {
    return [ord::dbu_to_microns [[[dict get $::srams $wrapper] getMaster] getWidth]]
}

proc sram_height {wrapper} {
    return [ord::dbu_to_microns [[[dict get $::srams $wrapper] getMaster] getHeight]]
}

proc place_sram {wrapper x y orientation} {
    set inst [dict get $::srams $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Control column: the sequence tables stack in the south-west corner and the
# fault logs in the north-west corner, all against the west edge with their
# pins toward the control logic. The SRAMs of a stack stand sram_stack_gap
# apart, because the bottom pin of the upper one lies 48 nm above its edge
# and its wire broke M4 spacing to the lower one's obstruction.
place_sram u_sequence_table_0 $core_left $core_bottom MY
place_sram u_sequence_table_1 $core_left \
    [expr {$core_bottom + [sram_height u_sequence_table_0] + $sram_stack_gap}] MY
place_sram u_fault_log_0 $core_left [expr {$core_top - [sram_height u_fault_log_0]}] MY
place_sram u_fault_log_1 $core_left \
    [expr {$core_top - [sram_height u_fault_log_0] - [sram_height u_fault_log_1] - $sram_stack_gap}] MY

# Lane array: lanes 0 and 1 along the south edge, 2 and 3 above them along the
# north edge. Each lane is two facing pairs (pattern and packet table, then
# its two re-encode buffers) whose pins meet in a shared channel. The width
# that the SRAM rows leave lies at the east end of the array, beside the PHY
# strip.
set lane_left   [expr {$core_left + $control_width + $band_width}]
set lane_width  [expr {$core_width - $control_width - $band_width - $phy_width}]
set macro_width [expr {[sram_width u_pattern_table_0] + [sram_width u_packet_table_0] \
                       + [sram_width u_reencode_buffer_0] + [sram_width u_reencode_buffer_1]}]
if {2 * ($macro_width + 2 * $channel_width) > $lane_width} {
    error "the SRAM rows need [expr {2 * ($macro_width + 2 * $channel_width)}] um, the lane array is $lane_width um"
}

# Each SRAM of a lane stands on the core edge of its row
proc place_lane_sram {wrapper lane x orientation} {
    global core_bottom core_top
    if {$lane < 2} {
        set y $core_bottom
    } else {
        set y [expr {$core_top - [sram_height $wrapper]}]
    }
    place_sram $wrapper $x $y $orientation
}

# A pair faces a shared channel: the west SRAM mirrored, the east one not
proc place_pair {west east lane x} {
    place_lane_sram $west $lane $x MY
    set x [expr {$x + [sram_width $west] + $::channel_width}]
    place_lane_sram $east $lane $x R0
    return [expr {$x + [sram_width $east]}]
}

set group_width [expr {$macro_width + 2 * $channel_width}]
foreach {lane order} $lane_pairs {
    set x $lane_left
    if {$lane % 2 == 1} {
        set x [expr {$lane_east_flush ? $lane_left + $lane_width - $group_width : $lane_left + $group_width}]
    }
    set pairs [dict create \
        tables      [list u_pattern_table_$lane u_packet_table_$lane] \
        tables_east [list u_packet_table_$lane u_pattern_table_$lane] \
        buffers     [list u_reencode_buffer_[expr {2 * $lane}] u_reencode_buffer_[expr {2 * $lane + 1}]]]
    foreach pair $order {
        set x [place_pair {*}[dict get $pairs $pair] $lane $x]
    }
}

# -----------------------------------------------------------------------------
# Rows around the macros
# -----------------------------------------------------------------------------

# Rows are cut here with the macro halo so that taps and placement see the
# same free area. tapcell cuts them the same way later.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb
