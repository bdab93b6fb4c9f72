# Verilog netlist of a saved stage, for the equivalence check
read_db $::env(ODB_IN)
write_verilog $::env(NETLIST_OUT)
