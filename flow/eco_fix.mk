# Timing fix settings

# Setup margin of the sizing repair
# The resized cells' nets are judged by estimate until they are routed again, and the clock trunks
# are routed again too, so the repair keeps 0.1 ns in hand, as the ECO does.
ECO_FIX_SETUP_MARGIN = 0.1

ECO_FIX_SETTINGS = ECO_FIX_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN)
