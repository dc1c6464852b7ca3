# ==============================================================================
# frltx_func.sdc - functional mode constraints of frltx
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Speed grade 1500: core_clk at 1.5 GHz and dma_clk at exactly twice its
# period. A dma_clk period off the double by a few fs would let the timer find
# dma_clk edges just ahead of core_clk edges and take them as the setup window
# of dma to core paths.
create_clock -name core_clk -period   666.670 [get_ports core_clk]
create_clock -name dma_clk  -period  1333.340 [get_ports dma_clk]
create_clock -name phy_clk  -period  3333.340 [get_ports phy_clk]
create_clock -name bus_clk  -period   833.340 [get_ports bus_clk]
create_clock -name reg_clk  -period 10000.000 [get_ports reg_clk]

set_clock_uncertainty -setup  20.0 [get_clocks core_clk]
set_clock_uncertainty -setup  40.0 [get_clocks dma_clk]
set_clock_uncertainty -setup 100.0 [get_clocks phy_clk]
set_clock_uncertainty -setup  25.0 [get_clocks bus_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional mode: the root muxes select the functional clocks, and the
# synchronized resets are released to the logic
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The tester parks scan_clk low outside shift, and the root muxes ignore it
set_case_analysis 0 [get_ports scan_clk]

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

# The TX PHY samples the words on the clock that it sends, so the budget counts
# from the phy_clk pin and the tree latency is part of the output path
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
# Scan ports
# ------------------------------------------------------------------------------

proc scan_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return [get_ports $bits]
}

# Each chain stays in one domain, so its ports are timed on that domain's clock
# with half a period on each side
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
# Reset inputs
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n dma_rst_n phy_rst_n bus_rst_n reg_rst_n}]

# The reset inputs are asynchronous and reach only the asynchronous pins of the
# reset synchronizers. One core_clk period, the shortest period of any
# synchronizer's clock, bounds each path; bus_rst_n reaches only the bus_clk
# synchronizer.
set_max_delay 666 -ignore_clock_latency -from $reset_inputs
# Release is resynchronized, so removal at the synchronizers is not checked
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Crossings between core_clk and phy_clk
# ------------------------------------------------------------------------------

# PHY FIFO words, write pointer and start flag. One core_clk period, the faster
# clock, bounds the skew between the bits of a Gray pointer and keeps every
# word ahead of the pointer that announces it.
set_max_delay 666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
# The two clocks have no fixed phase, so a hold check has no edge to refer to
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
# PHY FIFO read pointer, bounded like the write pointer
set_max_delay 666 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks core_clk]
# No fixed phase between the clocks
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ------------------------------------------------------------------------------

# Register request and its held address and data. One core_clk period, the
# faster clock, keeps the data settled before the synchronized request is seen.
set_max_delay 666 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No fixed phase between the clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and held read data, bounded like the request
set_max_delay 666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No fixed phase between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
