# floorplan
# the outline and pins of the 118.8 MHz grade, so that the chip's floorplan does not change
set core_size {2043.36 1364.58}

# clock tree
# the 512x32 SRAM's read access at the slow corner is longer than the 6.313 ns period, so its reads rest on the lead
# of the SRAM branch over the registers
set register_root_delay {sg13g2_dlygate4sd3_1}

# placement
# at densities of 0.50 and 0.46 one or two vertical gcell edges beside the Metal5 straps in the central region stayed
# a track over their adjusted capacity after every global route; the cells are spread further
set place_density 0.42
