# ==============================================================
# write_netlist.tcl : flat netlist of a synthesized database
# ==============================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST)
