# =============================================================================
# eco_settings.tcl - spare cells and limits of the ECO stage
# =============================================================================

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# One group of spares, derived in the integration notes: cell and count
set spare_group {
    INVx2_ASAP7_75t_R   2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R  1
    BUFx2_ASAP7_75t_R   1
    SDFHx1_ASAP7_75t_R  1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Groups of each region, in proportion to the cell area of its units
set spare_groups       64
set spare_regions {
    rule_bank {u_rule_bank}
    lanes     {u_lane_* u_assembler_* u_reencode_buffer_*}
    control   {u_sequencer u_table_loader u_csr_regs u_csr_port u_fault_log_logic u_resets}
    phy       {u_phy_fifo_* u_phy_start}
}

# -----------------------------------------------------------------------------
# Placement of new cells
# -----------------------------------------------------------------------------

# New and spare cells move this far at most while they are legalized, in um
set eco_displacement 20

# -----------------------------------------------------------------------------
# Repair after routing
# -----------------------------------------------------------------------------

# Hold margin of the repair on extracted wires. The start's own endpoints
# stand just above the flow's 10 ps, and the repair on the re-extracted start
# padded 2,215 of them at that margin. The change's endpoints need only a
# margin that the sign-off's hold at FF keeps.
set eco_hold_margin 5
