# =============================================================================
# eco_rule_patch.tcl - the re-arm strobe wired into each rule by hand
# =============================================================================

# Sourced by eco_place.tcl ahead of the netlist change. Each rule gets its
# strobe flop arm_q, and the loads of its word 0 strobe that serve the state
# (armed, next_sb, remaining and their compare) move to it, with an inverter
# where the strobe's tree inverts. The state then loads enable, not the bus,
# on a re-arm, and the rule's clock gate opens on the strobe. The netlist
# change that follows connects the new flops, mends whatever this leaves
# unlike the new netlist, and keeps the rest in place.

# The strobe drives the loads of both polarities that it takes over from
# the word 0 strobe's buffer tree, some 50 a rule, so its flop and inverter
# are strong.
set inverter_cell INVx1_ASAP7_75t_L
set or_cell       OR2x2_ASAP7_75t_L
set ao22_cell     AO22x1_ASAP7_75t_L
set oai22_cell    OAI22x1_ASAP7_75t_L
set flop_cell     SDFHx4_ASAP7_75t_L
set strobe_cell   INVx6_ASAP7_75t_L

# Instances by their name without the escapes that odb keeps
set by_plain [dict create]
foreach inst [$block getInsts] {
    dict set by_plain [string map {\\ {}} [$inst getName]] $inst
}

proc plain {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc starting_with {text} {
    set found [lsearch -all -inline [dict keys $::by_plain] "[string map {[ \\[ ] \\] * \\* ? \\?} $text]*"]
    if {[llength $found] != 1} {
        error "[llength $found] cells start with $text"
    }
    return [dict get $::by_plain [lindex $found 0]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

proc is_storage {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"}]
}

# Loads of a net through buffers and inverters, each with its inversion
proc tree_loads {net parity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[tree_loads [output_net $inst] $parity]
        } elseif {[is_inverter $inst]} {
            lappend loads {*}[tree_loads [output_net $inst] [expr {1 - $parity}]]
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

# Flops, latches, clock gates and macros that a cell's output reaches
proc reached {inst} {
    set found   {}
    set pending [list [output_net $inst]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {[is_storage $load]} {
                lappend found [plain $load]
            } else {
                lappend pending [output_net $load]
            }
        }
    }
    return $found
}

# Cells that drive a cell's inputs, seen through buffers and inverters
proc driven_by {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while 1 {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne ""} {
            lappend found [plain $driver]
        }
    }
    return $found
}

proc holds {names prefix registers} {
    foreach name $names {
        foreach register $registers {
            if {[string first "$prefix.u_rule.$register" $name] == 0} {
                return 1
            }
        }
    }
    return 0
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [odb_name $name]]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# A new net driven by an inverter of the given net
proc inverted {net name near {cell ""}} {
    set inverter [new_cell [expr {$cell eq "" ? $::inverter_cell : $cell}] ${name}_inv $near]
    [$inverter findITerm A] connect $net
    set output [odb::dbNet_create $::block [odb_name $name]]
    [$inverter findITerm Y] connect $output
    return $output
}

set state_registers  {armed next_sb remaining}
set source_registers {armed next_sb remaining first_sb period repeat_count}
set config_registers {enable kind lane_mask block_index first_char}

# -----------------------------------------------------------------------------
# Each rule
# -----------------------------------------------------------------------------

set moved_pins 0
set unsure     {}
set patched    0
foreach name [lsort [dict keys $by_plain]] {
    if {![regexp {^(u_rule_bank\.g_group\[\d+\])\.g_slot\[\d+\]\.g_rule\.write_q\[0\]\$} $name -> group]} {
        continue
    }
    set strobe [dict get $by_plain $name]
    set prefix [string range $name 0 [expr {[string first .write_q $name] - 1}]]

    # The strobe flop, which the netlist change connects
    set arm      [new_cell $flop_cell $prefix.arm_q\$_DFF_P_ $strobe]
    set arm_low  [odb::dbNet_create $block [odb_name $prefix.arm_q_n]]
    [$arm findITerm QN] connect $arm_low
    set arm_high [inverted $arm_low $prefix.arm_q_p $strobe $strobe_cell]

    # Loads of the word 0 strobe that serve the state. A buffer or inverter
    # whose loads all serve the state moves whole, so the strobe's tree keeps
    # its drive, and only a mixed one is taken apart.
    set write_low [[$strobe findITerm QN] getNet]
    proc side_of {iterm} {
        set inst [$iterm getInst]
        if {[is_storage $inst]} {
            return {}
        }
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set sides {}
            foreach load [[output_net $inst] getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    lappend sides {*}[side_of $load]
                }
            }
            return [lsort -unique $sides]
        }
        set flops  [reached $inst]
        set state  [holds $flops $::prefix $::state_registers]
        set config [holds $flops $::prefix $::config_registers]
        if {$state && $config} {
            return both
        }
        if {$state || (!$config && [holds [driven_by $inst] $::prefix $::source_registers])} {
            return state
        }
        return config
    }
    proc move_state {net parity} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst  [$iterm getInst]
            set sides [side_of $iterm]
            if {$sides eq "state"} {
                $iterm disconnect
                $iterm connect [expr {$parity == 0 ? $::arm_low : $::arm_high}]
                incr ::moved_pins
            } elseif {[llength $sides] > 1 && ([is_buffer $inst] || [is_inverter $inst])} {
                move_state [output_net $inst] [expr {[is_inverter $inst] ? 1 - $parity : $parity}]
            } elseif {$sides eq "both"} {
                split_gate $iterm $parity
            }
        }
    }
    # A gate that serves both gets a copy on the strobe, which takes over
    # the loads that serve the state alone
    proc split_gate {iterm parity} {
        set inst [$iterm getInst]
        set copy [new_cell [[$inst getMaster] getName] "[plain $inst]_arm" $inst]
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [$pin isSpecial] || [$pin getIoType] ne "INPUT"} {
                continue
            }
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
        set copy_pin [$copy findITerm [[$iterm getMTerm] getName]]
        $copy_pin disconnect
        $copy_pin connect [expr {$parity == 0 ? $::arm_low : $::arm_high}]
        set output [odb::dbNet_create $::block [odb_name "[plain $inst]_arm_y"]]
        foreach pin [$inst getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                [$copy findITerm [[$pin getMTerm] getName]] connect $output
            }
        }
        foreach load [[output_net $inst] getITerms] {
            if {[$load getIoType] ne "INPUT" || [is_storage [$load getInst]]} {
                continue
            }
            set flops [reached [$load getInst]]
            if {[holds $flops $::prefix $::state_registers] && ![holds $flops $::prefix $::config_registers]} {
                $load disconnect
                $load connect $output
                incr ::moved_pins
            }
        }
        lappend ::unsure [plain $inst]
    }
    move_state $write_low 0

    # On a re-arm, armed takes enable in place of the bus's bit 0. The
    # choice is an AO22 where the cone takes the bit inverted and an OAI22
    # where it takes it as it is, from both polarities of the strobe, the
    # bit and enable.
    set data_low  [[[starting_with "$group.wdata_q\[0\]\$"] findITerm QN] getNet]
    set enable    [[starting_with "$prefix.u_rule.enable\$"] findITerm QN]
    set write_high ""
    foreach iterm [$write_low getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [is_inverter [$iterm getInst]]} {
            set write_high [output_net [$iterm getInst]]
            break
        }
    }
    if {$write_high eq ""} {
        set write_high [inverted $write_low $prefix.write_q0_p $strobe]
    }
    set choice [dict create]
    foreach load [tree_loads $data_low 0] {
        lassign $load iterm parity
        set inst [$iterm getInst]
        if {[string first "$prefix.u_rule." [plain $inst]] != 0 || [is_storage $inst]} {
            continue
        }
        set flops [reached $inst]
        if {![holds $flops $prefix armed] || [holds $flops $prefix $config_registers]} {
            continue
        }
        if {![dict exists $choice $parity]} {
            if {$parity == 0} {
                set mux [new_cell $ao22_cell $prefix.arm_data $strobe]
                set pins [list A1 $write_high A2 $data_low B1 $write_low B2 [$enable getNet]]
            } else {
                set mux [new_cell $oai22_cell $prefix.arm_data_p $strobe]
                set pins [list A1 $write_low A2 $data_low B1 $write_high B2 [$enable getNet]]
            }
            foreach {pin net} $pins {
                [$mux findITerm $pin] connect $net
            }
            set output [odb::dbNet_create $block [odb_name [plain $mux]_y]]
            [$mux findITerm Y] connect $output
            dict set choice $parity $output
        }
        $iterm disconnect
        $iterm connect [dict get $choice $parity]
        incr moved_pins
    }

    # The clock gate opens on the strobe
    set enable_pin [[dict get $by_plain $prefix.u_rule.u_clock_gate.u_icg] findITerm ENA]
    set either     [new_cell $or_cell $prefix.arm_enable $strobe]
    [$either findITerm A] connect [$enable_pin getNet]
    [$either findITerm B] connect $arm_high
    set opened [odb::dbNet_create $block [odb_name $prefix.arm_enable_y]]
    $enable_pin disconnect
    $enable_pin connect $opened
    [$either findITerm Y] connect $opened
    incr patched
}
puts "Rules patched by hand: $patched, pins moved: $moved_pins, gates split: [llength $unsure]"
