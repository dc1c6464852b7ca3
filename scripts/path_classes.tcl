# =============================================================================
# path_classes.tcl - failing endpoints of one mode and corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set layout   $::env(LAYOUT_DEF)
set output   $::env(PATHS_OUT)
set ceiling  [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]

# -----------------------------------------------------------------------------
# Design at one corner
# -----------------------------------------------------------------------------

set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $layout
source $platform/setRC.tcl

# A routed layout is read with the parasitics of a sign-off run, a placed
# one with estimated wires
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built [info exists ::env(SPEF)]
read_sdc constraints/frltx_$mode.sdc

# -----------------------------------------------------------------------------
# Endpoints under the ceiling of slack, worst path of each
# -----------------------------------------------------------------------------

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

set handle [open $output w]
foreach {check kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $ceiling]
    foreach path_end $ends {
        puts $handle [join [list $kind [format %.1f [get_property $path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [clock_name [get_property $path_end startpoint_clock]] \
            [clock_name [get_property $path_end endpoint_clock]]] \t]
    }
    puts "$kind: [llength $ends] endpoints under $ceiling ps of slack"
}
close $handle
