# =============================================================================
# final_report.tcl - timing of the routed block under one set of constraints
# =============================================================================

# The stages repair against the merged constraints, which leave scan_en free
# and so time paths that no mode has. The final report reads each sign-off
# mode's own constraints on the extracted layout, and the merged ones apart,
# a session each, since constraints read into one session add up.
set ::clock_tree_built 1
set constraints_after_extraction 1
set stage_input final
source [file dirname [info script]]/setup.tcl

set mode $::env(REPORT_MODE)

# -----------------------------------------------------------------------------
# Parasitics of every corner
# -----------------------------------------------------------------------------

foreach corner [dict keys $flow_corners] {
    read_spef -corner $corner $build/final.spef
}
if {$mode eq "merged"} {
    read_sdc $::env(FLOW_SDC)
} else {
    read_sdc constraints/frltx_$mode.sdc
}

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------

# Worst slack, total negative slack and the failing endpoints of each corner.
# The endpoints are kept for the list of paths that only the merged
# constraints time.
set negative [open $build/final_${mode}_negative.txt w]
foreach corner [dict keys $flow_corners] {
    set tag [dict get $flow_corners $corner]
    foreach {check name} {max setup min hold} {
        set worst {}
        foreach path [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set total 0.0
        foreach path [find_timing_paths -scenes $corner -path_delay $check -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            puts $negative [format "%s %s %s %.1f" $tag $name [get_full_name [get_property $path endpoint]] $slack]
        }
        puts [format "slack %-6s %-3s %-6s worst %8.1f ps  total %9.1f ps" $mode $tag $name $worst $total]
    }
}
close $negative

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
