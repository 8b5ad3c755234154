# Vertex shader flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOK_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = vshader
export DESIGN_NICKNAME = vshader
export PLATFORM = ihp-sg13g2

# SRAM views
# Timing comes from the kit's own SRAM library folder. The flow platform's copies give the read-data
# capacitance limit as "6.4e-14" in a file whose unit is the picofarad, which stops the resizer.
export SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export SRAM_VIEW_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Timing corners
export CORNERS = slow fast

# Constraints
# Hooks after the clock tree read the SDC again under VSHADER_SDC, because the flow drops SDC_FILE
# after synthesis.
export SDC_FILE = $(PROJECT_DIR)/constraints/vshader_func.sdc
export VSHADER_SDC = $(SDC_FILE)
# Each stage enables the clear-to-output arcs before it loads the design, as the SDC does.
export PLATFORM_TCL = $(HOOK_DIR)/reset_arcs.tcl

# Routing layers
# Metal1 carries the cells' pins and rails, so signals route on Metal2 to Metal5.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Slew and capacitance margins of the flow's repairs
# Extracted wire capacitance came out 1.28 to 1.46 times the placement estimate at the 90th
# percentile, so nets that the repairs left just under the limits were over them once routed.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Settings by stage
include $(HOOK_DIR)/synth.mk
include $(HOOK_DIR)/floorplan.mk
include $(HOOK_DIR)/place.mk
include $(HOOK_DIR)/cts.mk
include $(HOOK_DIR)/route.mk
