# Placement settings

export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/pin_place.tcl

# Global placement without timing weights
# The timing-driven mode repairs the netlist while cells are still spread, and its buffering stopped
# on a net from the east band into an output channel (RSZ-2008, wire step options empty). Setup is
# repaired after placement and after the clock tree instead.
export GPL_TIMING_DRIVEN = 0

# Global placement without the routability mode
# Its congestion model sees the SRAM columns as closed on Metal5 and inflates the cells around the
# mouths. Without it, detailed placement read -0.29 ns after repair against -0.30 ns with it, and the
# clock tree ended alike.
export GPL_ROUTABILITY_DRIVEN = 0

# Smaller placement steps
# With the regions, the placement once ran off its course at the stock step bound of 1.05 (GPL-0307,
# divergence, in the routability mode).
export MAX_PLACE_STEP_COEF = 1.02

# Keep each SRAM channel's logic in its channel and the logic it feeds above the columns
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/place_regions.tcl

# Hold the cells at the upright SRAMs' pins in place through global placement
export PRE_GLOBAL_PLACE_TCL = $(HOOK_DIR)/sram_cells.tcl

# Legalize inside the regions, then free the cells, remove the regions and stitch the scan chains
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/sram_release.tcl

# Repair setup after placement
export POST_RESIZE_TCL = $(HOOK_DIR)/place_repair.tcl

# Take nets into each zone below the columns through its mouth, and tie added cells to the supplies
# Repair adds buffers after the grid is built, and the flow itself connects them only in its final
# report.
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/detail_place_finish.tcl
