# =============================================================================
# picture.tcl - layout picture of a stage's DEF
# =============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def $build/$stage.def

# Power straps over the whole block hide the cells, so layers above M4 and
# the supply nets are left out.
set options {}
foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}

save_image -width 1600 {*}$options $build/$stage.png
