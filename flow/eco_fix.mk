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

# Form of the stage
# Of the forms run on the ECO's layout of runs r13 and clean14, only the one with electrical repair
# and weak-driver buffering alone (probe h4: no turn of slow-driver buffering and sizing, no capture
# clock delays, no hold repair) read better than its input (record *Timing fix on the ECO's routed
# layout*), so that is the stage's form. Turns, capture clock delays (1) and hold repair (1) can be
# set on make's command line.
ECO_FIX_TURNS = 0
ECO_FIX_CAPTURE_DELAYS = 0
ECO_FIX_HOLD = 0

ECO_FIX_SETTINGS = ECO_FIX_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) ECO_FIX_DRIVER_SLEW=$(ECO_FIX_DRIVER_SLEW) \
	ECO_FIX_TURNS=$(ECO_FIX_TURNS) ECO_FIX_CAPTURE_DELAYS=$(ECO_FIX_CAPTURE_DELAYS) ECO_FIX_HOLD=$(ECO_FIX_HOLD)
