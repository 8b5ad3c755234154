# Clock tree settings

# Build the tree
# CTS_ARGS replaces the flow's own tree options, so the kit's fanout limit of 8 is repeated here as
# the leaf cluster size. The tree gets no rule of its own, because the post-tree hook puts the
# grade's trunk rule on the nets above the leaf buffers once timing repair is done.
export CTS_ARGS = -sink_clustering_enable \
	-sink_clustering_size 8 \
	-distance_between_buffers 100 \
	-root_buf sg13g2_buf_16 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
	-apply_ndr none \
	-repair_clock_nets

# Repair after the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOK_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# Setup margin of the repairs after the tree and on global routes
# The repair on global routes judges its edits before they are routed. Once they were, setup read
# 0.16 to 0.37 ns worse than the repair's own figure, so both repairs keep 0.15 ns in hand.
export SETUP_SLACK_MARGIN = 0.15
