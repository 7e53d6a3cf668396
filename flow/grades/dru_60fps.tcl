# clock tree
# the 512x32 SRAM's read access at the slow corner is longer than the 6.313 ns period, so its reads rest on the lead
# of the SRAM branch over the registers
set register_root_delay {sg13g2_dlygate4sd3_1}
