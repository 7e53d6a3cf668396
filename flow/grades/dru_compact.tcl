# floorplan
# the second chip's slot, 1,860 x 1,240 um, less the supply ring's margins
set core_size {1827.36 1202.04}

# macro plan: label and lower left corner from the core's lower left corner (um)
# The central region is 625.92 um wide, so the winner pair at its north would leave 104.64 um beside it for the
# mouth of channel A. The pair stands at the south instead, centred, where its sides face the 80 um channels of L2 / L3
# and of the pair itself, and channels A and B open onto the central region above it.
set macro_places {
  L0 0.00 1010.52
  L1 0.00 738.78
  L2 0.00 271.74
  L3 0.00 0.00
  W0 521.28 271.74
  W1 521.28 0.00
  R0 1042.56 1083.18
  R1 1042.56 814.38
  R2 1042.56 675.36
  R3 1042.56 406.56
  R4 1042.56 267.54
}

# pins: the base's, in the same order along each edge, moved by a map of base to derivative positions (um)
# The west and east pins keep their distance from L1 and from R4. The south pins leave the 104.64 um gaps beside
# the winner pair for the first two scan chains and take the rest east of it.
set pin_maps {
  west {836.22 673.68 902.58 740.04}
  east {230.58 68.04 383.46 220.92}
  south {443.04 443.04 643.68 484.80 644.64 485.76 828.00 525.12 844.32 966.72 1850.40 1832.16}
}

# placement
# the free core outside the macros and halos is about 55% full of cells before the tree and repair
set place_density 0.62
