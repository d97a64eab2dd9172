# ============================================================================
# write_netlist.tcl   Verilog netlist of a flow database
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_VERILOG)
