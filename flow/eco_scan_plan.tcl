# =============================================================================
# eco_scan_plan.tcl - scan links of the start database for an ECO
# =============================================================================

# Each scan flop, lockup latch and scan-out gate is written with the cell or
# port that drives its chain input, seen through the hold and repair buffers
# that routing put on the links. The new netlist is given the same links, so
# that the netlist change finds the scan logic unchanged.
set ::clock_tree_built 1
set constraints_after_extraction 1
set stage_input start
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

proc link_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan link [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB)[^_]*_ASAP7_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list [$inst getName] [[$driver getMTerm] getName]]
    }
}

set plan  [open $::env(ECO_SCAN_PLAN) w]
set count [dict create flop 0 lockup 0 out 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master findMTerm SI] ne "NULL"} {
        puts $plan [list flop $name [$master getName] {*}[link_source [[$inst findITerm SI] getNet]]]
        dict incr count flop
    } elseif {[string match scan_lockup_* $name]} {
        puts $plan [list lockup $name [$master getName] {*}[link_source [[$inst findITerm D] getNet]]]
        dict incr count lockup
    }
}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set gate [$block findInst [lindex [link_source [$bterm getNet]] 0]]
    puts $plan [list out [$bterm getName] [[$gate getMaster] getName] [$gate getName] \
        {*}[link_source [[$gate findITerm A] getNet]]]
    dict incr count out
}
close $plan
puts "Scan plan: [dict get $count flop] flops, [dict get $count lockup] lockup latches,\
[dict get $count out] scan outputs"
