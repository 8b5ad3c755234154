# Synthesis settings

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Map for area
# The delay script gives slower logic on this kit at this size, and both scripts add about one
# buffer a cell, which the floorplan removes again.
export ABC_AREA = 1

# Keep the adders' carry trees
# The generic ABC pass inside Yosys's synth command turns prefix adders back into ripple chains, which
# cost 1.3 ns at placement on the accumulate and operand paths. Han-Carlson trees take less area than
# Kogge-Stone ones for about 0.3 ns more on a 48-bit add.
export SYNTH_ARGS = -noabc
export SYNTH_OPERATIONS_ARGS = -extra-map +/choices/han-carlson.v
