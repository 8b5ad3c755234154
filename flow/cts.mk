# Clock tree settings

# Respect the kit's fanout limit of 8 on the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair after the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOK_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
