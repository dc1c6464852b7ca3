# =============================================================================
# setup.tcl - libraries, corners and design of every stage
# =============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)

source [file dirname [info script]]/settings.tcl

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Timing libraries
# -----------------------------------------------------------------------------

# The macros have one typical view, which serves both corners; the
# constraints derate it.
if {![info exists flow_corners]} { set flow_corners {slow SS fast FF} }
define_corners {*}[dict keys $flow_corners]

foreach {corner tag} $flow_corners {
    foreach vt {LVT RVT SLVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                            OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                            SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[info exists stage_input]} {
    read_db $build/$stage_input.odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design frltx
}

source $platform/setRC.tcl

# Once the clock trees stand, the port budgets count from the mean clock
# arrival at the registers, so the tree's wires are estimated before the
# constraints are read.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
if {![info exists constraints_after_extraction]} {
    read_sdc $::env(FLOW_SDC)
}

# Cells with no scan twin and the fractional drives that the platform keeps
# out for routability
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
