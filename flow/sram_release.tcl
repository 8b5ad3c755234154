# Release of the placement constraints

# Free the cells that sram_cells.tcl held, so that repair and legalization can move them
set block [ord::get_db_block]
foreach name $::sram_fixed_cells {
    [$block findInst $name] setPlacementStatus PLACED
}
puts "sram_release: [llength $::sram_fixed_cells] cells free again"

# Keep the gaps between pairs empty
source $::env(HOOK_DIR)/gap_blockages.tcl

# Legalize while the regions hold
# Global placement leaves some cells over the SRAM columns. Legalized without the regions, the cells
# over a column beside a channel land in the channel, whose logic they do not serve. Cells over a
# column that borders a channel and a gap have no room within the stock displacement.
detailed_placement -max_displacement {2000 300}
check_placement

# Remove the placement regions
# They shaped global placement only. Repair buffers and clock buffers go where their nets need them.
foreach region [$block getRegions] {
    foreach cluster [$region getGroups] {
        odb::dbGroup_destroy $cluster
    }
    odb::dbRegion_destroy $region
}
puts "sram_release: placement regions removed"

# Stitch the scan chains on the final places
source $::env(HOOK_DIR)/scan_stitch.tcl

# Tie the buffers that placement added to the grid nets
source $::env(HOOK_DIR)/supply_connect.tcl
