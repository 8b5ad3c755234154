# Routing and finishing settings

# Global route
# Each report step writes the congestion map, so a run that does not converge shows where. Every net
# stays inside one zone below the SRAM columns (flow/zones.tcl), where the router counts only 3 to 6
# free Metal5 tracks in a gcell row that holds 17, and the trunk rule is in force
# (flow/grt_trunks.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Repair after global routing by the project's hook
# The flow's own repair is skipped, because its buffers can land in a zone other than their net's.
# flow/grt_repair.tcl repairs slew, capacitance, setup and hold on the global routes, takes every new
# buffer's net through its zone's mouth, and repairs antennas, each inside an incremental route.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_repair.tcl

# Fill cells only
# The platform's list also holds decap cells, which break Metal1 spacing (M1.b) next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna repair
# After global routing the hook repairs antennas on the global routes. The detailed router's own
# antenna rounds follow.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Layer ranges, adjustments and the trunk rule for routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_layers.tcl
