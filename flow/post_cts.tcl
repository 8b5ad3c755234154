# Timing repair after the clock tree

# Read the constraints again
# With the tree built, the port budgets count from the mean register clock arrival, which only a
# fresh read of the SDC can pick up. The flow drops SDC_FILE after synthesis, hence VSHADER_SDC.
set ::clock_tree_built 1
source $::env(VSHADER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
