# ==============================================================
# write_netlist.tcl   layout database written out as Verilog
# ==============================================================

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)
