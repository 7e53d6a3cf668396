# SRAMs
set sram_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# floorplan
# (macro area + cell area) / 0.52 at 1.5:1 from the first synthesis, held so that later RTL changes keep the outline
set core_size {2456.64 1640.52}

# macro plan: label, block, master, row, orientation
set macro_plan {
  L0 u_left_buffer   RM_IHPSG13_1P_1024x32_c2_bm_bist 0 R0
  L1 u_left_buffer   RM_IHPSG13_1P_1024x32_c2_bm_bist 1 MX
  L2 u_left_buffer   RM_IHPSG13_1P_1024x32_c2_bm_bist 2 R0
  L3 u_left_buffer   RM_IHPSG13_1P_1024x32_c2_bm_bist 3 MX
  W0 u_winner_buffer RM_IHPSG13_1P_1024x32_c2_bm_bist 0 R0
  W1 u_winner_buffer RM_IHPSG13_1P_1024x32_c2_bm_bist 1 MX
  R0 u_right_buffer  RM_IHPSG13_1P_512x64_c2_bm_bist  0 R0
  R1 u_right_buffer  RM_IHPSG13_1P_512x64_c2_bm_bist  1 MX
  R2 u_right_buffer  RM_IHPSG13_1P_512x64_c2_bm_bist  2 R0
  R3 u_right_buffer  RM_IHPSG13_1P_512x64_c2_bm_bist  3 MX
  R4 u_right_buffer  RM_IHPSG13_1P_512x64_c2_bm_bist  4 R0
}

# lower left corner of each macro from the core's lower left corner (um), on the 0.48 and 0.42 um tracks
# The left pairs leave a corridor of 134 um between L2 and L1 for the matcher pins and the input stage, which opens
# east under the winner pair.
set macro_places {
  L0 0.00 1303.68
  L1 0.00 887.04
  L2 0.00 416.64
  L3 0.00 0.00
  W0 835.68 1303.68
  W1 835.68 887.04
  R0 1671.84 1449.00
  R1 1671.84 1107.54
  R2 1671.84 895.86
  R3 1671.84 554.40
  R4 1671.84 342.72
}

set macro_edges {
  L0 west L1 west L2 west L3 west
  R0 east R1 east R2 east R3 east R4 east
  L0 north W0 north R0 north
  L3 south
}
set macro_gaps {
  L0 L1 channel_left
  L2 L3 channel_left
  W0 W1 channel_winner
  R0 R1 channel_right
  R1 R2 back_gap
  R2 R3 channel_right
  R3 R4 back_gap
}

set macro_spaces {
  {upper left channel} L1 top L0 bottom
  {lower left channel} L3 top L2 bottom
  {input corridor} L2 top L1 bottom
  {winner channel} W1 top W0 bottom
  {channel A} R1 top R0 bottom
  {back gap R1 / R2} R2 top R1 bottom
  {channel B} R3 top R2 bottom
  {back gap R3 / R4} R4 top R3 bottom
  {under R4} core bottom R4 bottom
  {central region} L0 east R0 west
  {west of the winner pair} L0 east W0 west
  {east of the winner pair} W0 east R0 west
}
set floorplan_tables wide

# pins: the base's, in the same order along each edge, moved by a map of base to derivative positions (um)
# The matcher pins keep their spread in the middle of the corridor, the frame writer pins stay under R4, and the
# south pins keep the clocks of each domain near the middle of its region.
set pin_maps {
  west {836.22 805.92 902.58 872.28}
  east {230.58 150.36 383.46 303.24}
  south {443.04 443.04 844.32 1051.20 1608.48 2021.28 1850.40 2460.00}
}

# clock tree
# The 1024x32 reads and the SRAM inputs' hold rest on the lead of the SRAM branch. A delay cell ahead of the register
# tree raises it from about 0.69 to 1.39 ns at the slow corner, and hold repair then needs 19 buffers instead of 116.
set register_root_delay {sg13g2_dlygate4sd3_1}

# functional ECO
# The 12-bit columns and 9-bit right addresses make each equality of compared words half as likely on random values
# as in the base. At the base's 16,384 patterns the ECO took a base net for the new row 4 select that differs from it
# only on reuse hits, which the equivalence check found on right_row_select[14:12].
set eco_patterns 32768
