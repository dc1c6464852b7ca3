# =============================================================================
# handoff_corner.tcl - routed block at one corner for the views
# =============================================================================

# Each corner is timed in a session of its own with only its libraries
# loaded. With several corners in one session, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}

# The SRAMs have a typical view only, which serves every corner
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $build/final.odb

# The parasitics are read ahead of the constraints, so that the port budgets
# count from the clock arrival on extracted wires
set ::clock_tree_built 1
read_spef $views/frltx.spef
