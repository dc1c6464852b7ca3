# =============================================================================
# clock_report.tcl - insertion delay and skew of every functional tree
# =============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set layout   $::env(LAYOUT_DEF)

set latency_limit 380.0
set skew_limit    60.0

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
set ::clock_tree_built 1
read_sdc constraints/frltx_func.sdc
source $platform/setRC.tcl

# A routed layout is extracted, a placed one estimated. The extraction goes
# to the timer through a SPEF file, since it only annotates the database.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $layout]_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# A negative case of the check edits the extracted layout here
if {[info exists ::env(LAYOUT_EDIT)]} {
    source $::env(LAYOUT_EDIT)
}

# -----------------------------------------------------------------------------
# Latency at every register and SRAM clock pin
# -----------------------------------------------------------------------------

# Late arrivals with the derates of the constraints, so the insertion delay
# is the one that setup sees. Clock gates are not registers and are left out.
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
        lappend latencies([get_name $clock]) [list $arrival [get_full_name $pin]]
    }
}

puts [format "%-10s %-8s %7s %9s %9s %8s  %s" corner clock sinks "min ps" "max ps" "skew ps" result]
set failed 0
foreach clock [lsort [array names latencies]] {
    set sorted [lsort -real -index 0 $latencies($clock)]
    set early  [lindex $sorted 0]
    set late   [lindex $sorted end]
    set skew   [expr {[lindex $late 0] - [lindex $early 0]}]
    set result PASS
    if {[lindex $late 0] > $latency_limit || $skew > $skew_limit} {
        set result FAIL
        set failed 1
    }
    puts [format "%-10s %-8s %7d %9.1f %9.1f %8.1f  %s" $corner $clock [llength $sorted] \
        [lindex $early 0] [lindex $late 0] $skew $result]
    puts [format "%-10s %-8s   earliest %s, latest %s" "" "" [lindex $early 1] [lindex $late 1]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins against the spread of the registers
# -----------------------------------------------------------------------------

# The SRAMs' clock pin loads come from typical-only views, so their arrivals
# are estimates. Each SRAM pin is held to the spread of the core_clk
# registers, so that the skew figure does not rest on them.
set registers {}
set sram_pins {}
foreach entry $latencies(core_clk) {
    if {[string match *.u_macro/clk [lindex $entry 1]]} {
        lappend sram_pins $entry
    } else {
        lappend registers $entry
    }
}
set registers [lsort -real -index 0 $registers]
set register_min [lindex $registers 0 0]
set register_max [lindex $registers end 0]
puts [format "%-10s %-8s %7d %9.1f %9.1f %8.1f  registers alone" $corner core_clk [llength $registers] \
    $register_min $register_max [expr {$register_max - $register_min}]]
set outside 0
foreach entry [lsort -real -index 0 $sram_pins] {
    lassign $entry arrival name
    set place inside
    if {$arrival > $register_max} {
        set place [format "%+.1f ps after the latest register" [expr {$arrival - $register_max}]]
        incr outside
    } elseif {$arrival < $register_min} {
        set place [format "%+.1f ps before the earliest register" [expr {$arrival - $register_min}]]
        incr outside
    }
    puts [format "%-10s sram     %9.1f  %-34s %s" $corner $arrival [lindex [split $name .] 0] $place]
}
puts [format "%-10s sram     %d of %d SRAM clock pins outside the registers' spread  %s" $corner $outside \
    [llength $sram_pins] [expr {$outside ? "FAIL" : "PASS"}]]
if {$outside} {
    set failed 1
}

# -----------------------------------------------------------------------------
# Balance of the loader's two clocks
# -----------------------------------------------------------------------------

# The loader's core_clk and dma_clk registers exchange data every dma cycle,
# and the dma tree is padded to the core tree there
foreach clock {core_clk dma_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[string match u_table_loader.* [get_full_name $pin]] && [get_name [get_property $pin clocks]] eq $clock} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set loader_mean($clock) [expr {$total / $count}]
}
puts [format "%-10s loader   core_clk %6.1f ps, dma_clk %6.1f ps, %5.1f ps apart (mean of its registers)" \
    $corner $loader_mean(core_clk) $loader_mean(dma_clk) [expr {abs($loader_mean(core_clk) - $loader_mean(dma_clk))}]]

if {$failed} {
    puts "clock trees over $latency_limit ps of insertion delay or $skew_limit ps of skew, or SRAM clock pins\
        outside the registers' spread, at $corner"
    exit 1
}
