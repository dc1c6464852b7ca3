# =============================================================================
# handoff.tcl - abstract, parasitics and timing views of frltx
# =============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set view     $::env(HANDOFF_VIEW)
set views    $build/handoff

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Abstract and parasitics
# -----------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/frltx.lef

    # The extraction rules hold a single model, the typical one, so one SPEF
    # serves every corner
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/frltx.spef
}

# -----------------------------------------------------------------------------
# Timing view of one mode and corner
# -----------------------------------------------------------------------------

# The constraints carry no driving cell, because the model would count it
# into every arc
if {$view ne "abstract"} {
    set corner $view
    set mode   $::env(HANDOFF_MODE)
    source [file dirname [info script]]/handoff_corner.tcl
    read_sdc $::env(HANDOFF_SDC)

    # Sign-off holds scan_en high in shift. The model frees it, so that it
    # carries the enable's setup and hold at the scan flops and clock gates.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }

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

    set name [expr {$mode eq "func" ? "frltx_$corner" : "frltx_${mode}_$corner"}]
    write_timing_model -library_name $name -cell_name frltx $views/$name.lib.new

    # The model writer can give a clock a longer least period than the one at
    # which the timer meets every path inside the block (scan_clk in shift at
    # FF), so the least period of every clock is taken from the timer
    with_output_to_variable text {report_clock_min_period}
    set table {_constraint\(scalar\) \{\s*values\("[^"]*"\)}
    set file  [open $views/$name.lib.new]
    set model [read $file]
    close $file
    foreach {line clock period} [regexp -all -inline -line {^(\S+) period_min = ([0-9.]+)} $text] {
        set pin   [get_full_name [get_property [get_clocks $clock] sources]]
        set start [string first "pin(\"$pin\") \{" $model]
        set at    [string first "timing_type : minimum_period;" $model $start]
        set next  [string first "pin(" $model $start+1]
        if {$start < 0 || $at < 0 || ($next >= 0 && $next < $at)} {
            error "no least period of $pin in $name.lib"
        }
        foreach edge {rise fall} {
            set at [regexp -inline -indices -start $at "${edge}$table" $model]
            if {![llength $at]} {
                error "no $edge least period of $pin in $name.lib"
            }
            lassign [lindex $at 0] first last
            set values "${edge}_constraint(scalar) \{\n          values(\"$period\")"
            set model  [string replace $model $first $last $values]
            set at     [expr {$first + 1}]
        }
    }
    set file [open $views/$name.lib.new w]
    puts -nonewline $file $model
    close $file
    file rename -force $views/$name.lib.new $views/$name.lib
}
