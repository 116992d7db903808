read_db $::env(NETLIST_DB)
write_verilog -remove_cells {} $::env(NETLIST_OUT)
