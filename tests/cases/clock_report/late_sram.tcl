# =============================================================================
# late_sram.tcl - pads ahead of the earliest SRAM clock pin
# =============================================================================

# The SRAM that the tree clocks first is found by its arrival, and pads go
# ahead of its clock gate until its clock pin comes after the latest core_clk
# register, while core_clk stays within its skew and insertion limits. A pad
# between the gate and the 25 fF pin would add twice as much and take the
# tree past its limits.

# Latest register and earliest SRAM
set register_max 0.0
set sram_pins    {}
# Spare flops have their clock pin tied and no clock
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name $clocks] ne "core_clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *.u_macro/clk [get_full_name $pin]]} {
        lappend sram_pins [list $arrival [get_full_name $pin]]
    } else {
        set register_max [expr {max($register_max, $arrival)}]
    }
}
lassign [lindex [lsort -real -index 0 $sram_pins] 0] arrival name
puts [format "earliest SRAM clock pin %s at %.1f ps, latest register %.1f ps" $name $arrival $register_max]

if {$arrival > $register_max} {
    error "$name is already clocked after the latest register"
}

# Pads
set instance [[ord::get_db_block] findInst [file dirname $name]]
set gate     [[[[$instance findITerm [file tail $name]] getNet] getFirstOutput] getInst]
if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    error "$name is not clocked by a clock gate"
}
set gate_pin [get_pins [$gate getName]/CLK]
lassign [[$gate findITerm CLK] getAvgXY] found x y
set pads 0
while {$arrival <= $register_max} {
    if {$pads == 6} {
        error "six pads leave $name at $arrival ps, before the latest register at $register_max ps"
    }
    incr pads
    insert_buffer -load_pins $gate_pin -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name late_pad_$pads -net_name late_pad_$pads
    set arrival [get_property [get_pins $name] arrival_max_rise]
}
puts [format "%d pads put it at %.1f ps" $pads $arrival]
