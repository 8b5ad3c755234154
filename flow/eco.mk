# Timing ECO settings

# Clock slew
# Clock nets whose sinks see a slower edge than this at the slow corner get a buffer at their sinks'
# centre. Sign-off holds clock pins to 150 ps at the typical corner, which the slow corner's slew
# exceeds by about a seventh, and the margin covers the wire to the new buffer.
ECO_CLOCK_SLEW = 0.2

# Clock skew
# Leaf nets whose sinks arrive more than the target ahead of the latest sink get one buffer for each
# step of delay that they lack. The target leaves room under the specification's 0.6 ns for the
# routed wires of the new buffers.
ECO_SKEW_TARGET = 0.45
ECO_SKEW_STEP = 0.12

# Repair margins
# The new cells' nets are judged on placement estimates until they are routed, so setup keeps 0.1 ns
# in hand. Hold keeps 0.05 ns, since the flow's own 0.03 ns left misses at sign-off.
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.05

ECO_SETTINGS = ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) \
	ECO_SKEW_STEP=$(ECO_SKEW_STEP) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
