# =============================================================================
# settings_lp.tcl - outline and floorplan settings of derivative LP
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Sized for 62 % utilization by LP's cells after the scan swap and its SRAMs,
# in a 1.6:1 die with long edges north and south
set die_box             {0 0 248.832 155.520}
set core_box            {2.160 2.160 246.672 153.360}

# -----------------------------------------------------------------------------
# Regions and macros
# -----------------------------------------------------------------------------

set control_width       31.0
set band_width          35.0
set phy_width           22.0

# Each tall pattern table stands across the middle from a short SRAM, so
# that every column keeps a 25 um passage between its SRAMs. Lanes 1 and 3
# keep release 2.0's x, which holds the sequencer's and loader's paths to
# them as short as there.
set lane_pairs {
    0 {tables buffers}
    1 {buffers tables_east}
    2 {buffers tables}
    3 {tables_east buffers}
}
set lane_east_flush     0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# reg_clk, reg_rst_n and scan_clk keep the base design's heights among the
# frozen west pins, which the taller control column would otherwise move
# them into
set west_clock_y        51.96

# phy_clk and phy_rst_n keep the base design's heights on the east edge too.
# At the middle of the taller die they stood 5.4 um higher, above eight PHY
# data pins that lie above them in the base, so a chip's wires to either
# product would cross.
set east_clock_y        72.36

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Release 2.0's kinds in LVT, so that a gate patched in metal alone on a path
# near zero slack is no slower than the cells that repair leaves there
set spare_group {
    INVx2_ASAP7_75t_L   2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L  2
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L  1
    BUFx2_ASAP7_75t_L   1
    SDFHx1_ASAP7_75t_L  1
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The clock pins of the north pattern tables stand at the core's top edge,
# more than 35 um from the nearest leaf buffer, where even the strongest copy
# fed from the leaf's input or a level higher lands about 20 ps late, so a
# copy may also be fed two levels higher and padded.
set sram_feed_levels    2
