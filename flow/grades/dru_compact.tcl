# floorplan
# the second chip's slot, 1,860 x 1,240 um, less the supply ring's margins
set core_size {1827.36 1202.04}

# macro plan: label, block, master, row, orientation
# W0 and W1 both turn their pins north. W1 stands under R4 and shares a channel with it, W0 stands alone at the
# south of the central region.
set macro_plan {
  L0 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 0 R0
  L1 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 1 MX
  L2 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 2 R0
  L3 u_left_buffer   RM_IHPSG13_1P_512x32_c2_bm_bist 3 MX
  W0 u_winner_buffer RM_IHPSG13_1P_512x32_c2_bm_bist 0 MX
  W1 u_winner_buffer RM_IHPSG13_1P_512x32_c2_bm_bist 1 MX
  R0 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 0 R0
  R1 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 1 MX
  R2 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 2 R0
  R3 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 3 MX
  R4 u_right_buffer  RM_IHPSG13_1P_256x64_c2_bm_bist 4 R0
}

# lower left corner of each macro from the core's lower left corner (um)
# W1 stands three tracks west of the right column, so that the spare islands take it for a column of its own, and
# the channel of R4 and W1 has no flush mouth. A keep-out there left gcells at the mouth's corners a track over.
set macro_places {
  L0 0.00 1010.52
  L1 0.00 738.78
  L2 0.00 271.74
  L3 0.00 0.00
  W0 521.28 0.00
  W1 1040.64 0.00
  R0 1042.56 1083.18
  R1 1042.56 814.38
  R2 1042.56 675.36
  R3 1042.56 406.56
  R4 1042.56 267.54
}

# macros against a core edge and planned gaps; the 76.2 um channel of R4 and W1 follows from their places alone
set macro_edges {
  L0 west L1 west L2 west L3 west
  R0 east R1 east R2 east R3 east R4 east
  L0 north R0 north
  L3 south W0 south W1 south
}
set macro_gaps {
  L0 L1 channel_left
  L2 L3 channel_left
  R0 R1 channel_right
  R1 R2 back_gap
  R2 R3 channel_right
  R3 R4 back_gap
}

# the derivative's own tables in the floorplan document
set macro_spaces {
  {upper left channel} L1 top L0 bottom
  {lower left channel} L3 top L2 bottom
  {input corridor} L2 top L1 bottom
  {channel A} R1 top R0 bottom
  {back gap R1 / R2} R2 top R1 bottom
  {channel B} R3 top R2 bottom
  {back gap R3 / R4} R4 top R3 bottom
  {channel under R4} W1 top R4 bottom
  {central region} L0 east R0 west
  {west of W0} L3 east W0 west
  {between W0 and W1} W0 east W1 west
  {east of W1} W1 east core east
  {north of W0} W0 top core top
}
set floorplan_tables compact

# pins: the base's, in the same order along each edge, moved by a map of base to derivative positions (um)
# The west and east pins keep their distance from L1 and from R4. On the south edge the first two scan chains take
# the gap west of W0, the clocks of the core domain and the third chain the gap between W0 and W1, and the rest the
# edge east of W1.
set pin_maps {
  west {836.22 673.68 902.58 740.04}
  east {230.58 68.04 383.46 220.92}
  south {443.04 443.04 828.00 525.12 844.32 966.72 1045.92 1040.64 1082.40 1490.40 1850.40 1832.16}
}

# placement
# the free core outside the macros and halos is about 55% full of cells before the tree and repair
set place_density 0.62

# power grid
# Each TopMetal1 stripe's via stacks down to the rails close the vertical tracks under it, and at the base's 75.6 um
# pitch the gcells under a stripe pair in front of the channel mouths overflowed. Half as many pairs, with one pair
# over the right column's halo and one over the left column's, leave those columns open.
set stripe_pitch 154.44
set stripe_offset 108.04

# spare cells
# The channel of R4 and W1 lies between two columns, so no region's grid reaches it; it takes islands of its own
# (kind, x and y in um). The gaps beside W0 have no rows once the grid is built, since no stripe crosses them.
set spare_points {
  channel 1180.0 248.0
  channel 1420.0 248.0
}

# routing
# With the clock rules one vertical gcell edge in front of channel A, where a TopMetal1 stripe pair crosses a Metal5
# strap and its via stacks leave Metal4 eight tracks, stayed one track over the 5% reserve after the repair's global
# route, though the router reported free tracks there. Metal4 keeps no reserve in this revision.
set route_adjustments {Metal2 0.05 Metal3 0.05 Metal4 0.0 Metal5 0.05}
