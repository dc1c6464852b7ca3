# ==============================================================================
# frltx_flow.sdc - layout constraints covering functional and shift modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Speed grade 1500: core_clk 1.5 GHz and dma_clk, its half, exactly twice its
# period, as in functional mode
create_clock -name core_clk -period   666.670 [get_ports core_clk]
create_clock -name dma_clk  -period  1333.340 [get_ports dma_clk]
create_clock -name phy_clk  -period  3333.340 [get_ports phy_clk]
create_clock -name bus_clk  -period   833.340 [get_ports bus_clk]
create_clock -name reg_clk  -period 10000.000 [get_ports reg_clk]
create_clock -name scan_clk -period  5000.000 [get_ports scan_clk]

set_clock_uncertainty -setup  20.0 [get_clocks core_clk]
set_clock_uncertainty -setup  40.0 [get_clocks dma_clk]
set_clock_uncertainty -setup 100.0 [get_clocks phy_clk]
set_clock_uncertainty -setup  25.0 [get_clocks bus_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every root mux passes either its functional clock or scan_clk, so no path
# runs between scan_clk and a functional clock
set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk dma_clk phy_clk bus_clk reg_clk}]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode changes only while every clock is stopped, and each signed-off mode
# holds it constant. Left free here so that scan_clk reaches every register.
set_false_path -from [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have one typical view for every corner, so their delays carry 10%
# each way in place of the 5% of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Table load, AXI4-Stream on dma_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival dma_clk]
set axis_inputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_input_delay  {*}$outside -max 600 $axis_inputs
set_input_delay  {*}$outside -min   0 $axis_inputs
set_output_delay {*}$outside -max 600 [get_ports axis_tready]
set_output_delay {*}$outside -min   0 [get_ports axis_tready]

# ------------------------------------------------------------------------------
# Register port on reg_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival reg_clk]
set csr_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  {*}$outside -max 5000 $csr_inputs
set_input_delay  {*}$outside -min    0 $csr_inputs
set_output_delay {*}$outside -max 5000 $csr_outputs
set_output_delay {*}$outside -min    0 $csr_outputs

# ------------------------------------------------------------------------------
# PHY lane words on phy_clk
# ------------------------------------------------------------------------------

# Counted from the phy_clk pin, where the TX PHY takes its sampling clock
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*]}]
set_output_delay -clock phy_clk -max 1650 $phy_outputs
set_output_delay -clock phy_clk -min    0 $phy_outputs

# ------------------------------------------------------------------------------
# Capture bus on bus_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival bus_clk]
set cap_inputs  [get_ports {cap_in_data[*] cap_in_ecc[*]}]
set cap_outputs [get_ports {cap_out_data[*] cap_out_ecc[*]}]
set_input_delay  {*}$outside -max 375 $cap_inputs
set_input_delay  {*}$outside -min   0 $cap_inputs
set_output_delay {*}$outside -max 375 $cap_outputs
set_output_delay {*}$outside -min   0 $cap_outputs

# ------------------------------------------------------------------------------
# Scan ports on their chain clocks
# ------------------------------------------------------------------------------

proc scan_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return [get_ports $bits]
}

foreach {clock first last budget} {
    core_clk   0 11  333.4
    bus_clk   12 13  416.7
    phy_clk   14 14 1666.7
    reg_clk   15 15 5000
} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $budget [scan_bits scan_in  $first $last]
    set_input_delay  {*}$outside -min 0       [scan_bits scan_in  $first $last]
    set_output_delay {*}$outside -max $budget [scan_bits scan_out $first $last]
    set_output_delay {*}$outside -min 0       [scan_bits scan_out $first $last]
}

# ------------------------------------------------------------------------------
# Every data port again on scan_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {
    scan_en scan_in[*]
    axis_tdata[*] axis_tvalid axis_tlast
    csr_req csr_write csr_addr[*] csr_wdata[*]
    cap_in_data[*] cap_in_ecc[*]
}]
set_input_delay  {*}$outside -max 2500 -add_delay $shift_inputs
set_input_delay  {*}$outside -min    0 -add_delay $shift_inputs
set_output_delay {*}$outside -max 2500 -add_delay [all_outputs]
set_output_delay {*}$outside -min    0 -add_delay [all_outputs]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n dma_rst_n phy_rst_n bus_rst_n reg_rst_n}]

# Asynchronous inputs that reach only the reset synchronizers, bounded by one
# core_clk period
set_max_delay 666 -ignore_clock_latency -from $reset_inputs
# Release is resynchronized, so removal at the synchronizers is not checked
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Crossings between core_clk and phy_clk
# ------------------------------------------------------------------------------

# PHY FIFO words, write pointer and start flag, bounded by one core_clk period
set_max_delay 666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
# No fixed phase between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
# PHY FIFO read pointer, bounded like the write pointer
set_max_delay 666 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks core_clk]
# No fixed phase between the clocks
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ------------------------------------------------------------------------------

# Register request with its held address and data, one core_clk period
set_max_delay 666 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No fixed phase between the clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and held read data, bounded like the request
set_max_delay 666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No fixed phase between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
