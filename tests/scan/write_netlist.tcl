# ==============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout database
# ==============================================================================

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
