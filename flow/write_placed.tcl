# Placed views

read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
