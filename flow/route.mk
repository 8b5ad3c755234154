# Routing and finishing settings

# Global route
# Each report step writes the congestion map, so a run that does not converge shows where. Every net
# stays inside one zone below the SRAM columns (flow/zones.tcl), but the router still counts only 3
# to 6 free Metal5 tracks in a gcell row over a column that holds 17, and keeps overflow at the
# channel mouths and over the columns' tops (record *Zoned placement*). The flow goes on to detailed
# routing with it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# No repair after global routing
# Its incremental global route, on a design that keeps overflow, ran for over 20 minutes without
# ending on an earlier layout. The timing ECO repairs on the extracted routed wires instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Trunk rule after global routing
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_trunks.tcl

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
