# Release of the cells at the SRAM pins

# Free the cells that sram_cells.tcl held, so that repair and legalization can move them
set block [ord::get_db_block]
foreach name $::sram_fixed_cells {
    [$block findInst $name] setPlacementStatus PLACED
}
puts "sram_release: [llength $::sram_fixed_cells] cells free again"

# Tie the buffers that placement added to the grid nets
source $::env(HOOK_DIR)/supply_connect.tcl
