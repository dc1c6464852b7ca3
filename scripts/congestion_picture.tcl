# =============================================================================
# congestion_picture.tcl - global-route congestion map with the SRAMs marked
# =============================================================================

set platform $::env(PLATFORM_DIR)
set layout   $::env(CONGESTION_DEF)
set picture  $::env(CONGESTION_PNG)
set report   $::env(CONGESTION_REPORT)
set heatmap  $::env(CONGESTION_GRID)
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}
read_def $layout

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer
global_route -congestion_report_file $report -allow_congestion -verbose

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The window stays open after an error, so every failure ends the session
if {[catch {
    # The pattern tables are outlined and named
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {^(u_pattern_table_\d+)\.} [$inst getName] -> table]} continue
        lassign [lmap side {xMin yMin xMax yMax} {ord::dbu_to_microns [[$inst getBBox] $side]}] left bottom right top
        foreach {x0 y0 x1 y1} [list $left $bottom $right $bottom  $right $bottom $right $top \
                                    $right $top $left $top  $left $top $left $bottom] {
            gui::add_ruler $x0 $y0 $x1 $y1 " " "" 0
        }
        gui::add_label [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $table center white 14
        puts [format "pattern table %-18s %8.2f %8.2f %8.2f %8.2f" $table $left $bottom $right $top]
    }

    # The heat map with the outlines alone
    gui::set_display_controls * visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_display_controls Rulers visible true
    gui::set_display_controls Misc/Labels visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    set die [lmap side {xMin yMin xMax yMax} {ord::dbu_to_microns [[$block getDieArea] $side]}]
    save_image -area $die -width 1200 $picture

    # The map is filled when it is first drawn
    gui::dump_heatmap Routing $heatmap
} error]} {
    puts "Error: $error"
    exit 1
}
exit
