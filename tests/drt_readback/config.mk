# Read-back routing case settings

export CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = drt_readback
export DESIGN_NICKNAME = drt_readback
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(CASE_DIR)/drt_readback.sv
export SDC_FILE = $(CASE_DIR)/drt_readback.sdc
export SYNTH_HDL_FRONTEND = slang

export CORE_UTILIZATION = 20
export PLACE_DENSITY = 0.6

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill cells as in the block
# The platform's list also holds decap cells, which break Metal1 spacing next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
