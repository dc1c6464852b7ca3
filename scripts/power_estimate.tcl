# =============================================================================
# power_estimate.tcl - workload power of a layout stage
# =============================================================================

set platform $::env(PLATFORM_DIR)
set layout   $::env(LAYOUT_ODB)
set activity $::env(POWER_ACTIVITY)
set ports    $::env(POWER_PORTS)

# Each SRAM at full access, as the limits count it
set macro_mw 2.0

# -----------------------------------------------------------------------------
# Design at TT
# -----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                        OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                        SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $layout

source $platform/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Workload activity
# -----------------------------------------------------------------------------

# Only port drivers and loads are taken from the constraints, and every
# activity from the simulation, so that no clock runs at the SDC's rate
# behind a closed gate.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# The simulation gives each pin's toggles a second and duty, under its name
# with dots for slashes. Pins that the stage does not have yet, such as
# later buffers, keep the timer's default.
set file [open $activity]
set annotated 0
while {[gets $file line] >= 0} {
    if {![regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$} $line found name density duty]} {
        continue
    }
    set name [string map {\\ {}} $name]
    set pin  [get_pins -quiet [regsub {\.([^.]+)$} $name {/\1}]]
    if {[llength $pin] == 1} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
close $file
puts "annotated pins and ports: $annotated"

# -----------------------------------------------------------------------------
# Totals
# -----------------------------------------------------------------------------

set total    0.0
set srams    0.0
set count    0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set total [expr {$total + $watts}]
    if {[string match fakeram* [get_property $inst ref_name]]} {
        set srams [expr {$srams + $watts}]
        incr count
    }
}
if {$count != 20} {
    error "found $count SRAMs, expected 20"
}
puts [format "standard cells   %8.2f mW" [expr {1e3 * ($total - $srams)}]]
puts [format "SRAMs, Liberty   %8.2f mW" [expr {1e3 * $srams}]]
puts [format "SRAMs, limits    %8.2f mW" [expr {$count * $macro_mw}]]
puts [format "estimate         %8.2f mW" [expr {1e3 * $total + $count * $macro_mw}]]
