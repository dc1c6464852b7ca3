# =============================================================================
# synth.tcl - gatesyn synthesis of frltx at the slow corner
# =============================================================================

# SYNTH_ROOT names a patched copy of the sources, such as an ECO's
set root       [expr {[info exists ::env(SYNTH_ROOT)] ? $::env(SYNTH_ROOT) : [pwd]}]
set platform   $::env(PLATFORM_DIR)
set rule_count $::env(RULE_COUNT)
set long_patterns [expr {[info exists ::env(LONG_PATTERNS)] ? $::env(LONG_PATTERNS) : 0}]
set sdc_file   $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set report_dir [file dirname $netlist]

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells at SS in all three thresholds. At the 1.5 GHz core clock
# the estimate missed by 54 ps without SLVT; with it synthesis chose SLVT
# for 5 % of the cells, well under the 28 % that the block may hold.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# Macros last, since the first library sets the units. Derivative LP adds
# its pattern table macro.
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34}
if {$long_patterns} {
    lappend macros fakeram_256x128
}
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}

read_liberty -cache $report_dir/liberty_cache {*}$cell_libs {*}$macro_libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# DFFHQx4 and DFFLQx4 have no scan twin. The platform bars the fractional
# drive cells for routability, and scan flops arrive later in the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# design.json lists the RTL once the project has one. Without it the package
# is read first and the macro models, which only simulation uses, are skipped.
set sources {}
if {[file exists $root/design.json]} {
    set handle [open $root/design.json]
    set text   [read $handle]
    close $handle
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list]} {
        error "design.json has no files list"
    }
    foreach name [regexp -all -inline {"[^"]+"} $file_list] {
        lappend sources $root/[string trim $name \"]
    }
} else {
    lappend sources $root/rtl/frltx_pkg.sv
    foreach name [lsort [glob $root/rtl/*.sv]] {
        if {[file tail $name] eq "frltx_pkg.sv" || [string match fakeram* [file tail $name]]} {
            continue
        }
        lappend sources $name
    }
}

# -----------------------------------------------------------------------------
# Registers and rules
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the RTL check can pair
# them, and constant or duplicated ones (the per-consumer hold_q copies) stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are optimised across their borders but their cells keep the
# instance path in their names, which the floorplan groups and the per-unit
# counts go by.
set_keep_hierarchy -all -across

read_rtl -top frltx -parameter RULE_COUNT=$rule_count -parameter LONG_PATTERNS=$long_patterns \
    -ignore_assertions {*}$sources

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence check and leave the netlist as it
# is. An ECO builds its operators as the start's synthesis did (SYNTH_LIKE,
# that run's report_choices), so the new netlist departs from the start
# only around the change.
set options {}
if {[info exists ::env(SYNTH_STAGES)]} {
    lappend options -stages $::env(SYNTH_STAGES)
}
if {[info exists ::env(SYNTH_LIKE)]} {
    lappend options -like $::env(SYNTH_LIKE)
}
synthesize {*}$options

report_results
report_choices          > $report_dir/synth_choices.txt
report_cell_usage       > $report_dir/synth_cells.rpt
report_cell_usage -flat > $report_dir/synth_cells_flat.rpt
report_estimate         > $report_dir/synth_estimate.rpt
write_netlist -flat -paths $netlist
