# =============================================================================
# settings.tcl - floorplan and placement settings of frltx
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Die and core boxes of RTL freeze, in um (left bottom right top). The core
# was sized for 62 % utilization by the cells after the scan swap and the
# SRAMs, in a 1.6:1 die with long edges north and south, and is now fixed:
# the floorplan reports the utilization that results. The margin is a
# multiple of both the row height and the M4 pitch, so rows, rails and SRAM
# pins stay on their tracks.
set die_box             {0 0 231.552 144.720}
set core_box            {2.160 2.160 229.392 142.560}
set core_margin         2.16
set utilization_target  62
set utilization_margin  3

# -----------------------------------------------------------------------------
# Regions from west to east (the lane array takes the rest of the core)
# -----------------------------------------------------------------------------

set control_width       31.0
set band_width          35.0
set phy_width           22.0
set region_density_max  65

# Capture ranks in the band, heights in um
set rank_height         16.2

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macro_halo          1.0
set channel_width       11.28

# SRAM pairs of each lane from west to east: tables (pattern table west of
# packet table), tables_east (the other way round) and buffers (its two
# re-encode buffers). Lanes 1 and 3 either follow lanes 0 and 2 or stand
# against the PHY strip.
set lane_pairs {
    0 {tables buffers}
    1 {tables buffers}
    2 {tables buffers}
    3 {tables buffers}
}
set lane_east_flush     0

# Eight rows, a whole number of M4 pitches, so the upper SRAM of a stack
# stays on the track grid
set sram_stack_gap      2.16

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25
set tap_reach_max       30

# -----------------------------------------------------------------------------
# Pins and routing layers
# -----------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M7
set clock_routing_layer M4
set side_pin_layer      M6
set edge_pin_layer      M7
set supply_pin_layer    M9
set clock_pin_spread    10.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set strap_pitch         5.4
set band_strap_pitch    10.8
set upper_strap_pitch   21.6
set upper_strap_width   1.6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density       0.62
set place_seed          1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# One group of spares for fixes in metal alone: cell and count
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
# Clock trees
# -----------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock wire, because the trunks route on M5 to M7.
set clock_wire_layer    M5
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_port_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# core_clk trunk and upper tree levels
set trunk_rule          clock_trunk
set trunk_layers        M6:M7
set trunk_layer_range   M6-M7
set trunk_span_min      40.0

# Drives tried for the buffer that copies a leaf to an SRAM clock gate and
# for the gate, and the pad that may stand ahead of the copy. A copy weaker than the leaf's BUFx4
# slows more at SS than the tree does: tuned at SS, it came out up to 12 ps
# early against the registers at FF.
set sram_pad_cell       BUFx2_ASAP7_75t_L
set sram_gate_cells     {ICGx4_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sram_copy_cells     {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                         BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# A copy whose pin keeps less than sram_room_goal ps from either end of the
# registers' spread at some corner is also tried on the nearest
# sram_leaf_count other leaves within sram_leaf_reach um of its pin, and
# then padded
set sram_room_goal      6
# After routing, a pin with less room than sram_trim_goal ps at some corner
# is trimmed by the drives of its copy and gate
set sram_trim_goal      3
set sram_trim_rounds    3
set sram_late_pads      {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
                         BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# Tree levels above a leaf's input from which a copy may be fed
set sram_feed_levels    1
set sram_leaf_count     4
set sram_leaf_reach     25.0

# dma_clk and early SRAM clocks are padded one buffer at a time, to within
# half a buffer of their target latency
set clock_pad_cell      BUFx4_ASAP7_75t_R
set clock_pad_balance   16
set clock_pad_limit     8

# -----------------------------------------------------------------------------
# Timing repair, times in ps
# -----------------------------------------------------------------------------

set setup_margin        5
set hold_margin         10
set slew_margin         10
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

set filler_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Derivative LP
# -----------------------------------------------------------------------------

# LP replaces the outline and the floorplan settings above
if {[info exists ::env(LONG_PATTERNS)] && $::env(LONG_PATTERNS)} {
    source [file join [file dirname [info script]] settings_lp.tcl]
}
