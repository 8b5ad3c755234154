# Floorplan settings

include $(HOOK_DIR)/core_size.mk

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(HOOK_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(HOOK_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macro_place.tcl
export TAPCELL_TCL = $(HOOK_DIR)/rows.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl

# Replace flops before the grid
# scan_replace crashes once the power grid is built, so it runs at the end of the first floorplan step.
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_replace.tcl
export POST_PDN_TCL = $(HOOK_DIR)/pdn_finish.tcl
