# Placement settings

export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/pin_place.tcl

# Stitch the scan chains by place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
