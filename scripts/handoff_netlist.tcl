# Hand-off netlist from the final database

read_db $::env(HANDOFF_DB)

# Write every cell but the fillers
# The antenna diodes stay in, because the parasitics hold their pins and they load their nets.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(HANDOFF_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST)"
