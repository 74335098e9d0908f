# Netlist of a layout database, for the scan shift test
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
