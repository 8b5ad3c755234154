# Routing and finishing settings

# Global route
# Each report step writes the congestion map, so a run that does not converge shows where. Over an
# upright SRAM the router counts 3 to 6 free Metal5 tracks in a gcell row that holds 17, and keeps
# an overflow of about 3,500 there after 10 iterations, although only the straps' via stacks lie
# on Metal5 there. The flow therefore goes on to detailed routing with the overflow left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# No repair after global routing
# Its incremental global route, on a design that keeps overflow over the SRAM columns, ran for over
# 20 minutes without ending. Slew, capacitance, setup and hold are repaired after the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1

# Fill cells only
# The platform's list also holds decap cells, which break Metal1 spacing (M1.b) next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna repair after detailed routing only
# After global routing the repair put in 226 diodes for 203 violations, and the incremental route
# that followed had not ended after 8 minutes on the overflow over the SRAM columns.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Trunk rule after global routing
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_trunks.tcl

# Layer ranges and adjustments for routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_layers.tcl
