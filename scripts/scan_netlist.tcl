# Netlist of a placed level, for our scan and exchange checks
read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST)
