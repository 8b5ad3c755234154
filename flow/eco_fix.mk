# Timing fix settings

# Setup margin of the sizing repair
# The resized cells' nets are judged by estimate until they are routed again, and the clock trunks
# are routed again too, so the repair keeps 0.1 ns in hand, as the ECO does.
ECO_FIX_SETUP_MARGIN = 0.1

# Slow drivers
# A driver on a setup path within the margin whose output slew at slow is over this gets a buffer
# beside it. The worst path of run r13's ECO layout had two logic gates at 0.7 and 0.8 ns driving
# about 60 fF of routed wire each; its other gates stayed under 0.45 ns.
ECO_FIX_DRIVER_SLEW = 0.5

# Turns of slow-driver buffering and sizing
ECO_FIX_TURNS = 3

ECO_FIX_SETTINGS = ECO_FIX_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) ECO_FIX_DRIVER_SLEW=$(ECO_FIX_DRIVER_SLEW) \
	ECO_FIX_TURNS=$(ECO_FIX_TURNS)
