# =============================================================================
# pdn.tcl - power grid of frltx
# =============================================================================

set stage_input taps
source [file dirname [info script]]/setup.tcl

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps run at the normal pitch over the control column and the lane
# array, and at twice that over the capture-bus band, where the 576 bus wires
# need the vertical tracks.
set m5_width   0.12
set m5_spacing 0.072
set m5_pair    [expr {2 * $m5_width + $m5_spacing}]
set m5_offset  0.3
set band_left  $control_width
set band_right [expr {$control_width + $band_width}]
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $strap_pitch -offset $m5_offset \
    -number_of_straps [expr {int(($band_left - $m5_offset - $m5_pair) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $band_strap_pitch -offset [expr {$band_left + $band_strap_pitch / 2}] \
    -number_of_straps [expr {int(($band_width - $band_strap_pitch / 2 - $m5_pair) / $band_strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $strap_pitch -offset [expr {$band_right + $m5_offset}] \
    -number_of_straps [expr {int(($core_width - $band_right - $m5_offset - $m5_pair) / $strap_pitch) + 1}]

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# The regular M6 pitch leaves the top rows 4.9 um from the last pair, where the
# capture-bus output buffers draw their current. One more pair mirrors the
# bottom one there.
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {$core_height - 0.513 - 0.672}] -number_of_straps 1

add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -pitch $upper_strap_pitch -offset 2.0

# The M9 straps lie symmetric about the middle of the die, so that a copy
# mirrored in x meets the same top grid as an R0 copy. The first VDD strap is
# centred half the width left over by whole pitches in from the west edge.
set die_width    [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set core_left    [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_first     [expr {($die_width - int($die_width / $upper_strap_pitch) * $upper_strap_pitch) / 2}]
set m9_offset    [expr {$m9_first - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $upper_strap_pitch -offset $m9_offset

# The first VSS strap lies 18.6 um in from the west edge, which leaves the
# sequence tables and fault logs there with a single column of ground stacks.
# One more VSS strap, halfway between the first VDD and VSS straps, lies over
# them. The top does not reach it.
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $upper_strap_pitch \
    -offset [expr {$m9_offset + $upper_strap_pitch / 4}] -nets VSS -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M6 to M9 stack lands on M7, which may be at most 0.64 um wide. Only two
# columns of the kit's 0.288 um V6 bars fit there 45 nm apart, so the bars are
# left out and single cuts at 0.078 um give eight columns on a 0.578 um
# landing. V8 widens its own pitch to 0.098 um.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.078 0.078} -max_columns 8 \
    -dont_use_vias {M7_M6widePWR.*}

# V8 arrays at the default pitch fail the kit's spacing between V8 cuts.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAMs bring their supplies out as M4 bars across the macro, joined to
# the core M5 straps that pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/pdn.odb
