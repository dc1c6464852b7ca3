# ==============================================================================
# frltx_shift.sdc - scan shift mode constraints of frltx
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 5000.000 [get_ports scan_clk]

set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift mode: every root mux selects scan_clk and the synchronized resets are
# held inactive
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The root muxes ignore the functional clock inputs in this mode, and these
# reach nothing else, so they are held low rather than left as unclocked inputs
set_case_analysis 0 [get_ports {core_clk dma_clk phy_clk bus_clk reg_clk}]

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
# Ports on scan_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 2500 $scan_inputs
set_input_delay  {*}$outside -min    0 $scan_inputs
set_output_delay {*}$outside -max 2500 $scan_outputs
set_output_delay {*}$outside -min    0 $scan_outputs

set functional_inputs [get_ports {
    axis_tdata[*] axis_tvalid axis_tlast
    csr_req csr_write csr_addr[*] csr_wdata[*]
    cap_in_data[*] cap_in_ecc[*]
}]
set functional_outputs [get_ports {
    axis_tready
    csr_ack csr_rdata[*]
    phy_tx_data[*] phy_tx_valid[*]
    cap_out_data[*] cap_out_ecc[*]
}]
set_input_delay  {*}$outside -max 2500 $functional_inputs
set_input_delay  {*}$outside -min    0 $functional_inputs
set_output_delay {*}$outside -max 2500 $functional_outputs
set_output_delay {*}$outside -min    0 $functional_outputs

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n dma_rst_n phy_rst_n bus_rst_n reg_rst_n}]

# The reset inputs stay asynchronous in shift and reach only the asynchronous
# pins of the reset synchronizers, bounded as in functional mode
set_max_delay 666 -ignore_clock_latency -from $reset_inputs
# Release is resynchronized, so removal at the synchronizers is not checked
set_false_path -hold -from $reset_inputs
