# =============================================================================
# handoff_arcs.tcl - boundary arcs of one mode and corner, timed in place
# =============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set views    $build/handoff
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)

set_thread_count $::env(THREADS)

# The constraints of the timing model of this mode, read as its session does
source [file dirname [info script]]/handoff_corner.tcl
read_sdc $::env(HANDOFF_SDC)
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Ports and points
# -----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_full_name [get_property $clock sources]] [get_name $clock]
}
set data_inputs [get_ports [lsort [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    set name
}]]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

# Load of every output under the constraints
set loads {}
foreach port $outputs {
    dict set loads $port [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
}

# Slews that the driving cell of the block constraints gives every input
set signoff {}
set file [open $::env(HANDOFF_PORTS)]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "input"} {
        lassign $line kind port rise_max rise_min fall_max fall_min
        dict set signoff $port [dict create rise,max $rise_max rise,min $rise_min fall,max $fall_max fall,min $fall_min]
    }
}
close $file
foreach port [lmap port [all_inputs] {get_full_name $port}] {
    if {![dict exists $signoff $port]} {
        error "no sign-off slew of input $port in $::env(HANDOFF_PORTS)"
    }
}

# The sign-off point has the slews of the driving cell and the loads of the
# constraints. The heavy point puts 80 ps on every input and 40 fF on every
# output, away from the sign-off point on every table.
set points {signoff heavy}

proc apply_point {point} {
    global signoff loads slews outputs applied
    set slews {}
    foreach port [dict keys $signoff] {
        foreach key {rise,max rise,min fall,max fall,min} {
            set value [expr {$point eq "heavy" ? 80.0 : [dict get $signoff $port $key]}]
            lassign [split $key ,] edge side
            set_input_transition -$edge -$side $value [get_ports $port]
            dict set slews $port $key $value
        }
    }
    foreach port $outputs {
        set load [expr {$point eq "heavy" ? 40.0 : [dict get $loads $port]}]
        set_load $load [get_ports $port]
        dict set applied $port [format %.3f [expr {$load + [sta::port_ext_wire_cap [get_ports $port] max] * 1e15}]]
    }
}

proc slew {port edge side} {
    global slews
    format %.3f [dict get $slews $port $edge,$side]
}

set out [open $::env(HANDOFF_ARCS) w]
puts $out "# point timing_type side pin related edge value_ps related_slew pin_slew_or_load"

proc record {point type side pin related edge value first second} {
    global out
    puts $out [format "%-7s %-19s %-5s %-18s %-9s %-4s %9.3f %8s %8s" \
        $point $type $side $pin $related $edge $value $first $second]
}

# Worst pulse width check of each clock and level, with or without the
# credit of the common clock path
proc pulse_widths {credit} {
    sta::set_crpr_enabled $credit
    with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 4}
    sta::set_crpr_enabled 1
    set widths {}
    foreach check [lrange [split [string map [list "\nPin: " \x01] "\n$text"] \x01] 1 end] {
        if {![regexp {clock (\S+) \((?:rise|fall) edge\)} $check -> name]} {
            error "unparsed pulse width check: $check"
        }
        set times [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $check]
        if {[llength $times] != 4
                || ![regexp {([-0-9.]+)\s+required pulse width \((high|low)\)} $check -> required level]
                || ![regexp {([-0-9.]+)\s+actual pulse width} $check -> actual]} {
            error "unparsed pulse width check: $check"
        }
        set value [expr {$required + [lindex $times 3] - [lindex $times 1] - $actual}]
        set key $name,$level
        if {![dict exists $widths $key] || $value > [dict get $widths $key]} {
            dict set widths $key $value
        }
    }
    return $widths
}

# -----------------------------------------------------------------------------
# Checks, under the derates of the constraints
# -----------------------------------------------------------------------------

# The model writer puts the derates of the constraints into the setup, hold,
# period and pulse width tables, and none into the delay tables. Each kind
# is timed here as the model holds it.

# Each input is launched on the clock that captures it, so that the value is
# the path, the setup or hold time and the clock insertion at the capturing
# register, with no exception between clocks in the way. The exceptions on
# ports stay: the reset inputs keep no hold check.
foreach point $points {
    apply_point $point
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        set_input_delay 0 -clock $clock $data_inputs
        foreach input $data_inputs {
            set pin [get_full_name $input]
            foreach edge {rise fall} {
                foreach side {max min} {
                    set ends [find_timing_paths -${edge}_from $input -to $clock -path_delay $side \
                                  -group_path_count 100000 -endpoint_path_count 1]
                    if {![llength $ends]} continue
                    set worst -1e30
                    foreach end $ends {
                        set insertion [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
                        if {$side eq "max"} {
                            set value [expr {[$end data_arrival_time] + [$end margin] - $insertion}]
                        } else {
                            set value [expr {$insertion + [$end margin] - [$end data_arrival_time]}]
                        }
                        set worst [expr {max($worst, $value * 1e12)}]
                    }
                    if {$side eq "max"} {
                        record $point setup_rising - $pin $port $edge $worst \
                            [slew $port rise min] [slew $pin $edge max]
                    } else {
                        record $point hold_rising - $pin $port $edge $worst \
                            [slew $port rise max] [slew $pin $edge min]
                    }
                }
            }
        }

        # Paths from an input straight to an output. The models hold no such
        # arc, so each one found stands in the table as an arc to compare.
        foreach edge {rise fall} {
            foreach end [find_timing_paths -from $data_inputs -${edge}_to [all_outputs] -path_delay max \
                             -group_path_count 100000 -endpoint_path_count 1] {
                set input [get_full_name [get_property $end startpoint]]
                set pin   [get_full_name [$end pin]]
                record $point combinational late $pin $input $edge [expr {[$end data_arrival_time] * 1e12}] \
                    [slew $input rise max] [dict get $applied $pin]
            }
        }
        unset_input_delay -clock $clock $data_inputs
    }

    # Least period from the paths inside the block
    with_output_to_variable text {report_clock_min_period}
    foreach {line name value} [regexp -all -inline -line {^(\S+) period_min = ([-0-9.]+)} $text] {
        set port [get_full_name [get_property [get_clocks $name] sources]]
        foreach edge {rise fall} {
            record $point minimum_period - $port $port $edge $value [slew $port rise max] -
        }
    }

    # Pulse widths: the pin's own limit and what its clock path takes off the
    # ideal pulse, the worst pin of each clock. The model writer gives no
    # credit for the clock path that the opening and closing edges share, so
    # the arc is timed without it; the log gives the credit, by which the
    # block's own check asks less than the model.
    set widths [pulse_widths 0]
    set credited [pulse_widths 1]
    foreach key [lsort [dict keys $widths]] {
        lassign [split $key ,] name level
        set port [get_full_name [get_property [get_clocks $name] sources]]
        set edge [expr {$level eq "high" ? "rise" : "fall"}]
        record $point min_pulse_width - $port $port $edge [dict get $widths $key] [slew $port $edge max] -
        puts [format "pulse width %-7s %-9s %-4s %9.3f ps, %9.3f ps with the common path credit" $point $name \
                  $level [dict get $widths $key] [dict get $credited $key]]
    }
}

# -----------------------------------------------------------------------------
# Delays, without derate
# -----------------------------------------------------------------------------

unset_timing_derate
foreach point $points {
    apply_point $point

    # Clock to output, early and late, of each clock edge that reaches a port
    foreach pin $outputs {
        with_output_to_variable text {report_arrival -digits 4 [get_ports $pin]}
        foreach {line name clock_edge rise_early rise_late fall_early fall_late} \
                [regexp -all -inline -line {^\((\S+) (\^|v)\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
            set port  [get_full_name [get_property [get_clocks $name] sources]]
            set type  [expr {$clock_edge eq "^" ? "rising_edge" : "falling_edge"}]
            set clock [expr {$clock_edge eq "^" ? "rise" : "fall"}]
            set load  [dict get $applied $pin]
            record $point $type late  $pin $port rise $rise_late  [slew $port $clock max] $load
            record $point $type late  $pin $port fall $fall_late  [slew $port $clock max] $load
            record $point $type early $pin $port rise $rise_early [slew $port $clock min] $load
            record $point $type early $pin $port fall $fall_early [slew $port $clock min] $load
        }
    }

    # Clock insertion, earliest and latest register clock pin
    with_output_to_variable text {report_clock_latency -digits 4}
    foreach block [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
        set name [lindex $block 0]
        set port [get_full_name [get_property [get_clocks $name] sources]]
        foreach edge {rise fall} {
            if {![regexp "$edge -> $edge\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $block -> early late]} {
                error "no $edge latency of $name: $block"
            }
            record $point min_clock_tree_path - $port - $edge $early [slew $port $edge min] -
            record $point max_clock_tree_path - $port - $edge $late  [slew $port $edge max] -
        }
    }
}
close $out
