# SRAM floorplan

# Place of each SRAM
# The buffer SRAMs stand upright in two groups of four columns, the input group at the west edge and
# the output group at the east edge, each from the core's bottom edge. In each group the lo pair
# (lanes x and y) lies west of the hi pair (lanes z and w). The two SRAMs of a pair face each other
# across a channel that opens north to the datapath: the west one in R90 with its pins on its east
# edge, the east one in MXR90 with its pins on its west edge, both with bit 0 at the bottom.
# Columns count from the group's core edge.
set sram_layout {
    u_code_ram      RM_IHPSG13_1P_256x64_c2_bm_bist north west R0
    u_const_ram     RM_IHPSG13_1P_256x64_c2_bm_bist north east R0
    u_in_ram_a_lo   RM_IHPSG13_1P_256x64_c2_bm_bist 0     west R90
    u_in_ram_b_lo   RM_IHPSG13_1P_256x64_c2_bm_bist 1     west MXR90
    u_in_ram_a_hi   RM_IHPSG13_1P_256x64_c2_bm_bist 2     west R90
    u_in_ram_b_hi   RM_IHPSG13_1P_256x64_c2_bm_bist 3     west MXR90
    u_out_ram_b_hi  RM_IHPSG13_1P_64x64_c2_bm_bist  0     east MXR90
    u_out_ram_a_hi  RM_IHPSG13_1P_64x64_c2_bm_bist  1     east R90
    u_out_ram_b_lo  RM_IHPSG13_1P_64x64_c2_bm_bist  2     east MXR90
    u_out_ram_a_lo  RM_IHPSG13_1P_64x64_c2_bm_bist  3     east R90
}

# Facing pairs and the gaps between pairs, west to east
set sram_pairs {
    u_in_ram_a_lo u_in_ram_b_lo u_in_ram_a_hi u_in_ram_b_hi
    u_out_ram_a_lo u_out_ram_b_lo u_out_ram_a_hi u_out_ram_b_hi
}
set sram_pair_gaps {u_in_ram_b_lo u_in_ram_a_hi u_out_ram_b_lo u_out_ram_a_hi}

# Spacing
# A channel is 80 um, and so is the gap between two pairs. Either may widen by up to one grid pitch,
# so that the grid's straps land on each SRAM's supply pins.
set sram_channel 80.0
set sram_outer_halo 40.0
set sram_pin_halo 5.0

# TopMetal1 straps of the core grid
# The first strap, VSS, is centred one offset from the core's west edge, and VDD follows one width
# and one spacing later.
set grid_strap_width 2.2
set grid_strap_spacing 2.2
set grid_strap_pitch 75.6
set grid_strap_offset 13.6

# Supply pins of an upright SRAM
# Turned upright, the SRAMs' Metal4 supply pins run across the column. VDDARRAY! covers the part of
# the column from this distance from the pin edge to the far edge, and VSS! the whole width, so a
# VDD strap over that part and any VSS strap reach every array supply pin.
set sram_array_supply_start 45.465
