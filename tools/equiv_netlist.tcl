# Netlist of a routed database, for the equivalence check
read_db $::env(ODB_IN)
write_verilog $::env(VERILOG_OUT)
