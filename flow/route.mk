# Routing and finishing settings

# Global route
# Each report step writes the congestion map, so a run that does not converge shows where.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Repair on global routes
# Slew, capacitance and setup are repaired again on the global routes' parasitics, where a weak gate
# driving a long net first shows (a221oi_1 on 95 fF, 1.9 ns of slew, in the zoned placement's
# route). The flow's incremental global routes then follow the repair.
export SKIP_INCREMENTAL_REPAIR = 0

# Trunk rule in force during global routing
# The router drops the rule from a trunk that it cannot route with it (GRT-0273). The rule goes on
# every trunk again after global routing, so the detailed router widens and spaces all of them.
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_finish.tcl

# Fill cells only
# The platform's list also holds decap cells, which break Metal1 spacing (M1.b) next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna repair after detailed routing only
# After global routing the repair put in 226 diodes for 203 violations on an earlier layout, and the
# incremental route that followed had not ended after 8 minutes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Layer ranges and adjustments for routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(HOOK_DIR)/drt_layers.tcl
