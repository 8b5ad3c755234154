# Hand-off abstract from the final database

read_db $::env(HANDOFF_DB)

# Write the pins and one obstruction for each layer that the block occupies
write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)
puts "handoff_lef: wrote $::env(RAW_LEF)"
