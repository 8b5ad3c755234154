# Synthesis settings

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Map for area
# The delay script gives slower logic on this kit at this size, and both scripts add about one
# buffer a cell, which the floorplan removes again.
export ABC_AREA = 1
