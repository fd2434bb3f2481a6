# the netlist of a layout database, without power pins, for simulation and equivalence
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
