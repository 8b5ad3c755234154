# Timing ECO settings

# Clock slew
# Clock nets whose sinks see a slower edge than this at the slow corner get a buffer at their sinks'
# centre. Sign-off holds clock pins to 150 ps at the typical corner. On the first ECO's layout the
# worst clock pin read 315 ps at slow and 259 ps at typical, so 150 ps at typical is about 183 ps
# at slow, and the rest is margin for the wire to the new buffer.
ECO_CLOCK_SLEW = 0.16

# Clock skew
# Leaf nets whose sinks arrive more than the target ahead of the latest sink get one buffer for each
# step of delay that they lack. The target leaves room under the specification's 0.6 ns for the
# routed wires of the new buffers.
ECO_SKEW_TARGET = 0.45
ECO_SKEW_STEP = 0.12
ECO_SKEW_MAX_STAGES = 2

# Repair margins
# The second round judges the nets on their global routes, which the detailed router follows but
# does not match, so setup keeps 0.1 ns in hand. Hold keeps 0.08 ns, since 0.05 ns on the first
# ECO left five scan data pins 0.078 ns short at the fast corner.
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.08

# Slew and capacitance margin on global routes
# The second round's repair judges the global routes. On the first layout of this ECO, nets that it
# had left within 10% of the 0.9 ns limit came out of detailed routing and antenna repair at up to
# 1.2 ns, so it keeps 20% in hand.
ECO_ROUTE_MARGIN = 20

# Antenna repair
# Each round puts in diodes and routes the block in detail again.
ECO_ANTENNA_ROUNDS = 3

ECO_SETTINGS = ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) \
	ECO_SKEW_STEP=$(ECO_SKEW_STEP) ECO_SKEW_MAX_STAGES=$(ECO_SKEW_MAX_STAGES) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)
