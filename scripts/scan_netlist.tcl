# Netlist of a placed level, for our exchange check
read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST)
