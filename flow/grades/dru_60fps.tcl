# clock tree
# the 512x32 SRAM's read access at the slow corner is longer than the 6.313 ns period, so its reads rest on the lead
# of the SRAM branch over the registers
set register_root_delay {sg13g2_dlygate4sd3_1}

# placement
# at a density of 0.50 one vertical gcell edge beside a supply strap in the central region stayed one track over its
# adjusted capacity after every global route; the cells are spread further
set place_density 0.46
