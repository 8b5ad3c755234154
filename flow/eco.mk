# Timing ECO settings

# Clock skew
# Leaf nets whose sinks arrive more than the target ahead of the latest sink get one buffer for each
# step of delay that they lack. The target leaves room under the specification's 0.6 ns for the
# routed wires of the new buffers.
ECO_SKEW_TARGET = 0.45
ECO_SKEW_STEP = 0.12
ECO_SKEW_MAX_STAGES = 2

# Repair margins
# The edited nets get new routes after the repair, which it judges by estimate, so setup keeps
# 0.1 ns in hand. Hold keeps 0.08 ns, since 0.05 ns on the first ECO left five scan data pins
# 0.078 ns short at the fast corner.
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.08

# Slew and capacitance margin
# The new buffers' nets are judged by estimate before they are routed. On an earlier ECO, nets left
# within 10% of the 0.9 ns limit came out of detailed routing and antenna repair at up to 1.2 ns,
# so the repair keeps 20% in hand.
ECO_ROUTE_MARGIN = 20

# Antenna repair
# Each round puts in diodes and routes in detail again from the kept wires.
ECO_ANTENNA_ROUNDS = 3

ECO_SETTINGS = ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) \
	ECO_SKEW_STEP=$(ECO_SKEW_STEP) ECO_SKEW_MAX_STAGES=$(ECO_SKEW_MAX_STAGES) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)
