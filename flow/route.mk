# Routing and finishing settings

# Global route
# Each report step writes the congestion map, so a run that does not converge shows where.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -verbose

# Fill cells only
# The platform's list also holds decap cells, which break Metal1 spacing (M1.b) next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
