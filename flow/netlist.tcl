# the placed netlist with its scan chains, for simulation and the equivalence check
read_db $::env(BUILD_DIR)/place/placed.odb
write_verilog $::env(NETLIST_FILE)
