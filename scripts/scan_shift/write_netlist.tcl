# ============================================================================
# write_netlist.tcl
# Structural netlist of a placed level
# ============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
