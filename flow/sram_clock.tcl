# =============================================================================
# sram_clock.tcl - SRAM clock pins against the core_clk registers
# =============================================================================

# The tree stage chooses each SRAM's clock copy with these, and the trim
# stage after routing corrects it on extracted wires. tree_scenes names the
# scenes (corners) that the session has loaded.

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        return ""
    }
    return [get_name $clocks]
}

# Late core_clk arrival of a pin in one scene, empty where core_clk doesn't
# reach it. The scenes are timed in one session, so that each SRAM's copy is
# chosen against all corners at once. With sram_quick_arrivals set, one
# query gives the slow scene's late arrival and the fast scene's early one,
# which the derates' ratio turns into its late one: the tree stage tries
# over a hundred copies an SRAM, and three queries a try took it from under
# a minute to eight. The trim stage measures each scene exactly.
proc scene_arrival {pin scene} {
    if {[info exists ::sram_quick_arrivals] && $::sram_quick_arrivals} {
        if {[clock_of $pin] ne "core_clk"} {
            return ""
        }
        if {$scene eq "slow"} {
            return [get_property $pin arrival_max_rise]
        }
        return [expr {[get_property $pin arrival_min_rise] * $::late_derate / $::early_derate}]
    }
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text found late]} {
        return ""
    }
    return $late
}

# Earliest and latest core_clk register in each scene, SRAM pins aside
proc register_spread {} {
    set spread [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[string match *.u_macro/clk [get_full_name $pin]] || [clock_of $pin] ne "core_clk"} {
            continue
        }
        foreach scene $::tree_scenes {
            set late [scene_arrival $pin $scene]
            if {![dict exists $spread $scene]} {
                dict set spread $scene [list $late $late]
            } else {
                lassign [dict get $spread $scene] early latest
                dict set spread $scene [list [expr {min($early, $late)}] [expr {max($latest, $late)}]]
            }
        }
    }
    return $spread
}

# Room that an SRAM pin keeps inside the registers' spread: the least
# distance to either end in any scene, negative outside
proc sram_room {pin} {
    set room 1e9
    foreach scene $::tree_scenes {
        lassign [dict get $::core_spread $scene] early late
        set arrival [scene_arrival $pin $scene]
        set room [expr {min($room, $arrival - $early, $late - $arrival)}]
    }
    return $room
}

proc sram_arrivals {pin} {
    set text {}
    foreach scene $::tree_scenes {
        lappend text [format "%s %.1f" $scene [scene_arrival $pin $scene]]
    }
    return [join $text ", "]
}
