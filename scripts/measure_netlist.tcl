read_db $::env(MEASURE_DB)
write_verilog $::env(MEASURE_NETLIST)
