# =============================================================================
# handoff.tcl - abstract, parasitics and timing views of frltx
# =============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set view     $::env(HANDOFF_VIEW)
set views    $build/handoff

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------

# Each corner is written in a session of its own with only its libraries
# loaded. With several corners in one session, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
if {$view ne "abstract"} {
    foreach vt {LVT RVT} {
        foreach group [list AO_${vt}_${view}_nldm_211120.lib.gz INVBUF_${vt}_${view}_nldm_220122.lib.gz \
                            OA_${vt}_${view}_nldm_211120.lib.gz SIMPLE_${vt}_${view}_nldm_211120.lib.gz \
                            SEQ_${vt}_${view}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }

    # The SRAMs have a typical view only, which serves every corner
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

read_db $build/final.odb

# -----------------------------------------------------------------------------
# Abstract and parasitics
# -----------------------------------------------------------------------------

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/frltx.lef

    # The extraction rules hold a single model, the typical one, so one SPEF
    # serves every corner
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/frltx.spef
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------

# The parasitics are read ahead of the constraints, so that the port budgets
# count from the clock arrival on extracted wires. The constraints carry no
# driving cell, because the model would count it into every arc.
if {$view ne "abstract"} {
    set ::clock_tree_built 1
    read_spef $views/frltx.spef
    read_sdc $::env(HANDOFF_SDC)

    # Read back: only drivers without a load may lack parasitics (unused SRAM
    # read bits and carry outputs)
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    puts $annotation
    set bare_loaded 0
    foreach line [split $annotation "\n"] {
        if {![string match " *" $line]} continue
        set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
            incr bare_loaded
        }
    }
    if {$bare_loaded || ![regexp {Found 0 partially} $annotation]} {
        error "$bare_loaded loaded drivers without parasitics in $views/frltx.spef"
    }

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1

    write_timing_model -library_name frltx_$view -cell_name frltx $views/frltx_$view.lib
}
