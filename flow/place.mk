# Placement settings

export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/pin_place.tcl

# Stitch the scan chains by place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl

# Hold the cells at the upright SRAMs' pins in place through global placement
export PRE_GLOBAL_PLACE_TCL = $(HOOK_DIR)/sram_cells.tcl

# Tie added cells to the supplies
# Timing-driven placement and repair add buffers after the grid is built, and the flow itself connects
# them only in its final report. The hook after global placement also frees the held cells.
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/sram_release.tcl
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/supply_connect.tcl
