# =============================================================================
# wide_layers.tcl - flow settings that break the routing and tap rules
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Die and core boxes of RTL freeze, in um (left bottom right top)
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
set region_density_max  70

# Capture ranks in the band, heights in um
set rank_height         16.2

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macro_halo          1.0
set channel_width       11.28

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        40
set tap_reach_max       30

# -----------------------------------------------------------------------------
# Pins and routing layers
# -----------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M8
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
