# =============================================================================
# power_pins.tcl - instance power with clock pins alone active
# =============================================================================

set signoff $::env(POWER_SIGNOFF)
set layout  $::env(POWER_LAYOUT)
set out     $::env(POWER_OUT)

file mkdir $out

# -----------------------------------------------------------------------------
# Design as the sign-off's power run read it
# -----------------------------------------------------------------------------

# The libraries and the parasitics are taken from the sign-off's own power
# script, since its SRAM views are edited copies of the kit's.
set handle [open $signoff/power/power.tcl]
set script [read $handle]
close $handle
namespace eval ::so {}
foreach name {libs spef} {
    if {![regexp -line "^set ::so::$name .*\$" $script line]} {
        puts "Error: no ::so::$name in $signoff/power/power.tcl"
        exit 1
    }
    eval $line
}

foreach library $::so::libs {
    read_liberty $library
}
read_db $layout

# The layout tool reads parasitics divided by / alone
set divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
if {$divider ne "/"} {
    puts "Error: $::so::spef divides names by '$divider'"
    exit 1
}
read_spef $::so::spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# The workload's file sets each pin with two internal commands of the
# sign-off's timer, which the layout tool does not provide. They are mapped
# onto set_power_activity, whose density counts per ns where the file counts
# per second.
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $signoff/activity/activity.tcl

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set masters [open $out/masters.tsv w]
set table [open $out/connections.tsv w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $table [join [list port - [$bterm getName] [$bterm getIoType] [string map {\\ {}} [$net getName]]] \t]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set name [string map {\\ {}} [$inst getName]]
    puts $masters [join [list $name [$master getName] [$master getType]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $table [join [list $name [$master getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
            [string map {\\ {}} [$net getName]]] \t]
    }
}
close $table
close $masters

# -----------------------------------------------------------------------------
# Power with the workload's activity
# -----------------------------------------------------------------------------

set instances {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL" && ![string match FILLER* [get_property $inst ref_name]]} {
        lappend instances $inst
    }
}

set table [open $out/power_workload.tsv w]
foreach inst $instances {
    puts $table [join [list [plain $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# -----------------------------------------------------------------------------
# Power with the clock pins alone active
# -----------------------------------------------------------------------------

# Every other pin keeps its duty, since the clock-pin tables of the flops
# are chosen by the state of D and Q. The duty is read from the workload's
# file, because reading it back from the timer after each change propagates
# the activity again every time.
set kept 0
set stopped 0
set missing {}
set table [open $out/clock_pins.tsv w]
foreach inst $instances {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        if {[get_property [$pin liberty_port] is_clock]} {
            puts $table [plain $pin]
            incr kept
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            lappend missing $name
            continue
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
        incr stopped
    }
}
close $table
puts "clock pins kept $kept, other pins stopped $stopped"
if {[llength $missing]} {
    puts "Error: [llength $missing] pins have no workload activity, first [lindex $missing 0]"
    exit 1
}

set table [open $out/power_clock_pins.tsv w]
foreach inst $instances {
    puts $table [join [list [plain $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "instances [llength $instances]"
