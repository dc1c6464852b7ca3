# =============================================================================
# late_sram.tcl - a pad ahead of one SRAM clock pin
# =============================================================================

# The pad puts u_fault_log_0, the earliest SRAM, after the latest register
# while core_clk stays within its skew and insertion limits
set pin [[[ord::get_db_block] findInst u_fault_log_0.u_macro] findITerm clk]
lassign [$pin getAvgXY] found x y
insert_buffer -net [[$pin getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name late_pad -net_name late_pad
