# laypnr tools/placed_netlist.tcl, with DATABASE and NETLIST_OUT in the environment
read_db $env(DATABASE)
write_verilog $env(NETLIST_OUT)
