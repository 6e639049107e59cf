# ==============================================================================
# write_netlist.tcl
# Verilog netlist of a saved database
# ==============================================================================
# Run by the router with DB and NETLIST set.

read_db $::env(DB)
write_verilog $::env(NETLIST)
