# =============================================================================
# eco_picture.tcl - plain picture of the ECO's routed layout
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The picture spans the die box exactly, so that the marking script can map
# DEF units to pixels from the die box and the picture width alone.
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

set options {}
foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}

save_image -area $area -width 1000 {*}$options $::env(PICTURE_PNG)
