# =============================================================================
# handoff_sdc.tcl - plain constraints and port slack per mode and corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set views    $build/handoff
set corner   $::env(HANDOFF_CORNER)

set_thread_count $::env(THREADS)

source [file dirname [info script]]/handoff_corner.tcl

read_sdc $::env(HANDOFF_SDC)

# -----------------------------------------------------------------------------
# Clock arrival behind the port budgets
# -----------------------------------------------------------------------------

# The block's budgets count from the register nearest the mean arrival of its
# clock. The plain form adds that register's arrival at this corner to the
# input delays and takes it from the output delays: the late arrival for an
# input's setup and an output's hold, the early one for the other two. On an
# output path the timer also removes the pessimism of the clock path that the
# reference register shares with the launching one. The plain numbers carry
# no such credit, since the register that takes the output at the top shares
# none of the block's tree.
proc reference_arrival {clock} {
    global arrivals
    if {![dict exists $arrivals $clock]} {
        set words [at_mean_arrival $clock]
        set early 0.0
        set late  0.0
        set pin   ""
        if {[lsearch $words -reference_pin] >= 0} {
            set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
            with_output_to_variable text {report_arrival -digits 4 $pin}
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "no rising $clock arrival at [get_full_name $pin]: $text"
            }
            set pin [get_full_name $pin]
        }
        dict set arrivals $clock [list $early $late $pin]
    }
    return [dict get $arrivals $clock]
}
set arrivals {}

# -----------------------------------------------------------------------------
# Statements of the block constraints
# -----------------------------------------------------------------------------

# Each top-level statement with its first and last line, whether a blank
# line stands above it, the comment block right above it and the ruled title
# of its section
proc read_statements {path} {
    set file  [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set statements {}
    set comments   {}
    set title      {}
    set text       ""
    set gap        0
    for {set number 1} {$number <= [llength $lines]} {incr number} {
        set line [lindex $lines [expr {$number - 1}]]
        if {$text eq ""} {
            if {[regexp {^# -{20,}$} $line]} {
                set title    [lrange $lines [expr {$number - 1}] [expr {$number + 1}]]
                set comments {}
                set gap      1
                incr number 2
                continue
            }
            if {[string match "#*" $line]} {
                if {![llength $comments]} {
                    set block_gap $gap
                }
                lappend comments $line
                continue
            }
            if {[string trim $line] eq ""} {
                set comments {}
                set gap      1
                continue
            }
            set first     $number
            set first_gap [expr {[llength $comments] ? $block_gap : $gap}]
        }
        append text $line "\n"
        if {[info complete $text]} {
            lappend statements [list $first $number $first_gap $comments $title]
            set text     ""
            set comments {}
            set gap      0
        }
    }
    return $statements
}

proc statement_index {line} {
    global statements
    set index 0
    foreach statement $statements {
        lassign $statement first last
        if {$line >= $first && $line <= $last} {
            return $index
        }
        incr index
    }
    error "line $line of the constraints is in no statement"
}

# -----------------------------------------------------------------------------
# Constraints evaluated without the timer
# -----------------------------------------------------------------------------

# The constraints run once more in an interpreter of their own, in which the
# object queries return their own text and every constraint is recorded with
# its line. The sign-off helper is not loaded there: its port budgets come
# from the timer above.
set recorded {}

proc query_text {query args} {
    set words [list $query]
    foreach word $args {
        set names [join $word " "]
        if {[regexp {[][\s$\\"{}]} $names]} {
            set names "{$names}"
        }
        lappend words $names
    }
    return "\[[join $words " "]\]"
}

proc record {command line args} {
    global recorded
    lappend recorded [list $line $command $args]
}

proc record_arrival {line clock} {
    global recorded
    reference_arrival $clock
    lappend recorded [list $line arrival $clock]
    return [list -clock $clock -reference_pin @$clock]
}

set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
}
set constraints {
    create_clock create_generated_clock set_clock_groups set_clock_latency
    set_clock_uncertainty set_clock_transition set_propagated_clock
    set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout
}

# -----------------------------------------------------------------------------
# Plain constraints
# -----------------------------------------------------------------------------

proc plain_word {word} {
    if {[string match {\[*\]} $word] || [string is double -strict $word] || [regexp {^-[a-z_]+$} $word]} {
        return $word
    }
    return [list $word]
}

proc plain_command {command words} {
    join [list $command {*}[lmap word $words {plain_word $word}]] " "
}

proc plain_delay {command words} {
    global arrivals
    set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
    set at    [lsearch $words -reference_pin]
    if {$at < 0} {
        return [list [plain_command $command $words]]
    }
    set words [lreplace $words $at [expr {$at + 1}]]
    lassign [dict get $arrivals $clock] early late
    set sides {}
    foreach side {-max -min} {
        if {$side in $words} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set result {}
    foreach side $sides {
        set kept [lsearch -all -inline -not -exact $words $side]
        set kept [lsearch -all -inline -not -exact $kept [expr {$side eq "-max" ? "-min" : "-max"}]]
        set objects [lindex $kept end]
        set value   [lindex $kept end-1]
        set options [lrange $kept 0 end-2]
        if {$command eq "set_input_delay"} {
            set arrival [expr {$side eq "-max" ? $late : $early}]
            set value   [expr {$value + $arrival}]
        } else {
            set arrival [expr {$side eq "-max" ? $early : $late}]
            set value   [expr {$value - $arrival}]
        }
        lappend result [plain_command $command [concat $options $side [format %.3f $value] [list $objects]]]
    }
    return $result
}

if {[info exists ::env(HANDOFF_PLAIN)]} {
    set plain [interp create]
    $plain alias ::record record
    $plain alias ::record_arrival record_arrival
    $plain eval {
        rename source ::read_script
        proc source {args} {}
        set ::clock_tree_built 1
        proc at_mean_arrival {clock} {
            ::record_arrival [dict get [info frame -1] line] $clock
        }
    }
    foreach query $queries {
        $plain alias $query query_text $query
    }
    foreach command $constraints {
        $plain eval [list proc $command {args} "::record $command \[dict get \[info frame -1\] line\] {*}\$args"]
    }

    set statements [read_statements $::env(HANDOFF_SDC)]
    $plain eval [list ::read_script $::env(HANDOFF_SDC)]

    set file  [open $::env(HANDOFF_SDC)]
    set lines [split [read $file] "\n"]
    close $file

    set source [file tail $::env(HANDOFF_SDC)]
    set view   [regsub {\.new$} [file tail $::env(HANDOFF_PLAIN)] ""]
    set out    [open $::env(HANDOFF_PLAIN) w]
    set rule   [lindex $lines 0]
    puts $out $rule
    puts $out "[string map [list $source $view] [lindex $lines 1]], plain form at $corner"
    puts $out $rule
    puts $out ""
    puts $out "# Generated by handoff_sdc.tcl of the hand-off flow from $source of the"
    puts $out "# block constraints and the routed layout. Do not edit. Every port delay is a"
    puts $out "# number against a clock of the block and holds the block's clock arrival at $corner,"
    puts $out "# so the file serves that corner only."

    # A statement that sets no constraint (a variable, say) passes its
    # comments on to the next one that does
    set title  {}
    set next   0
    set latest -1
    foreach entry $recorded {
        lassign $entry line command words
        set index [statement_index $line]
        set repeated [expr {$index == $latest}]
        if {!$repeated} {
            for {} {$next <= $index} {incr next} {
                lassign [lindex $statements $next] first last gap comments section
                if {$next == $index || [llength $comments]} {
                    if {$section ne $title} {
                        set title $section
                        puts $out ""
                        puts $out [join $section "\n"]
                    }
                    if {$gap} {
                        puts $out ""
                    }
                    foreach comment $comments {
                        puts $out $comment
                    }
                }
            }
            set latest $index
        }
        if {$command eq "arrival"} {
            lassign [dict get $arrivals $words] early late
            if {$repeated || [llength [lindex $statements $index 3]]} {
                puts $out ""
            }
            puts $out "# Budgets on $words count from the register nearest its mean arrival, which"
            puts $out [format "# it reaches %.1f ps early and %.1f ps late at %s" $early $late $corner]
        } elseif {$command in {set_input_delay set_output_delay}} {
            foreach line [plain_delay $command $words] {
                puts $out $line
            }
        } else {
            puts $out [plain_command $command $words]
        }
    }
    close $out
}

# -----------------------------------------------------------------------------
# Slack at every port
# -----------------------------------------------------------------------------

set out [open $::env(HANDOFF_SLACK) w]
foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    puts $out "worst_slack $side [lindex $text end]"
    with_output_to_variable text {report_tns -$side -digits 3}
    puts $out "tns $side [lindex $text end]"
}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    puts $out "input $port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]"
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    puts $out "output $port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]"
}
close $out

# -----------------------------------------------------------------------------
# Input slews
# -----------------------------------------------------------------------------

# The slews that the driving cell of the block constraints gives each input,
# at which the timing models are held to the block
if {[info exists ::env(HANDOFF_PORTS)]} {
    set out [open $::env(HANDOFF_PORTS) w]
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
        set slews [lmap property {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
            format %.4f [get_property [get_ports $port] $property]
        }]
        puts $out "input $port [join $slews " "]"
    }
    close $out
}
