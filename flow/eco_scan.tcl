# =============================================================================
# eco_scan.tcl - scan flops and chains on an ECO's new netlist
# =============================================================================

# The new netlist is given the scan logic of the start database: every flop
# of the start becomes its scan master there, with the start's drive and Vt,
# and the same chain links, lockup latches and scan-out gates. A flop that
# the change adds becomes a scan flop and joins the chain behind the start
# flop on its clock net whose name it shares most of, which is where it will
# be placed. The netlist change then sees the scan logic as it stands.
source [file dirname [info script]]/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc pin_net {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the new netlist has no cell $name"
    }
    return [[$inst findITerm $pin] getNet]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block $name]
    }
    return [$bterm getNet]
}

proc swap_master {inst master_name} {
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $::scan_en
    return $inst
}

set scan_en   [port_net scan_en]
set test_mode [port_net test_mode]

# -----------------------------------------------------------------------------
# Plan of the start
# -----------------------------------------------------------------------------

set flops   {}
set lockups {}
set outs    {}
set handle  [open $::env(ECO_SCAN_PLAN)]
while {[gets $handle line] >= 0} {
    lappend [lindex $line 0]s $line
}
close $handle

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Synthesis appends the kind of flop that it inferred to a register's name
# ($_SDFFE_PP0P_ and the like), which another netlist may infer otherwise.
# Such a register takes the start's name, so that the two pair by name.
proc register_base {name} {
    return [lindex [split $name $] 0]
}
set by_base [dict create]
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        dict lappend by_base [register_base [$inst getName]] $inst
    }
}
set planned_names [dict create]
foreach entry $flops {
    dict set planned_names [lindex $entry 1] 1
}
set renamed 0
foreach entry $flops {
    set name [lindex $entry 1]
    if {[$block findInst $name] ne "NULL" || ![dict exists $by_base [register_base $name]]} {
        continue
    }
    set candidates [lmap inst [dict get $by_base [register_base $name]] {
        expr {[dict exists $planned_names [$inst getName]] ? [continue] : $inst}
    }]
    if {[llength $candidates] == 1} {
        [lindex $candidates 0] rename $name
        incr renamed
    }
}
puts "Registers renamed to their start names: $renamed"

set planned [dict create]
foreach entry $flops {
    lassign $entry kind name master
    if {[$block findInst $name] eq "NULL"} {
        error "scan flop $name of the start is not in the new netlist"
    }
    swap_master [$block findInst $name] $master
    dict set planned $name 1
}

set new_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[123]_} [[$inst getMaster] getName]]} {
        lappend new_flops [$inst getName]
    }
}
foreach name $new_flops {
    set inst [$block findInst $name]
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> edge drive vt
    swap_master $inst SDF${edge}x${drive}_ASAP7_75t_$vt
}

# -----------------------------------------------------------------------------
# Chain places of new flops
# -----------------------------------------------------------------------------

set joins [dict create]
foreach name $new_flops {
    set clock  [pin_net $name CLK]
    set anchor ""
    set shared -1
    foreach entry $flops {
        set other [lindex $entry 1]
        if {[pin_net $other CLK] ne $clock} {
            continue
        }
        set length 0
        while {[string index $name $length] eq [string index $other $length] && $length < [string length $name]} {
            incr length
        }
        if {$length > $shared} {
            set anchor $other
            set shared $length
        }
    }
    if {$anchor eq ""} {
        error "new flop $name has no start flop on its clock net"
    }
    dict lappend joins $anchor $name
    puts "New scan flop $name follows $anchor"
}

# The link from a start flop passes through the new flops behind it
proc link_net {from pin} {
    if {$from eq "port"} {
        return [port_net $pin]
    }
    if {[dict exists $::joins $from]} {
        return [pin_net [lindex [dict get $::joins $from] end] QN]
    }
    return [pin_net $from $pin]
}

dict for {anchor names} $joins {
    set previous $anchor
    foreach name $names {
        [[$block findInst $name] findITerm SI] connect [pin_net $previous QN]
        set previous $name
    }
}

# -----------------------------------------------------------------------------
# Links, lockup latches and scan outputs
# -----------------------------------------------------------------------------

# A lockup latch is clocked as the flop that it follows
foreach entry $lockups {
    lassign $entry kind name master from pin
    set latch [odb::dbInst_create $block [$db findMaster $master] $name]
    [$latch findITerm D] connect [link_net $from $pin]
    [$latch findITerm CLK] connect [pin_net $from CLK]
    [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_output]
}

foreach entry $flops {
    lassign $entry kind name master from pin
    [[$block findInst $name] findITerm SI] connect [link_net $from $pin]
}

# The RTL ties each scan output low. Its tie cell gives way to the gate that
# passes the chain in test mode.
foreach entry $outs {
    lassign $entry kind port master gate from pin
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $tie
    }
    set cell [odb::dbInst_create $block [$db findMaster $master] $gate]
    [$cell findITerm A] connect [link_net $from $pin]
    [$cell findITerm B] connect $test_mode
    [$cell findITerm Y] connect $net
}

# -----------------------------------------------------------------------------
# Netlist and chain report
# -----------------------------------------------------------------------------

write_verilog $::env(ECO_SCAN_NETLIST)

# The chain report of the start, with each new flop behind its anchor
set input  [open $::env(ECO_START_CHAINS)]
set output [open $::env(ECO_CHAINS) w]
set shift  [dict create]
while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "chain *" $line]} {
        puts $output $line
        continue
    }
    regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain index domain pin name
    if {[dict exists $shift $chain]} {
        incr index [dict get $shift $chain]
    }
    puts $output [format "%-6s %-6s %-9s %-6s %s" $chain $index $domain $pin $name]
    if {[dict exists $joins $name]} {
        foreach added [dict get $joins $name] {
            incr index
            dict incr shift $chain
            puts $output [format "%-6s %-6s %-9s %-6s %s" $chain $index $domain QN $added]
        }
    }
}
close $input
close $output
puts "Scan flops: [llength $flops] of the start, [llength $new_flops] new"
