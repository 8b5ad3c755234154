# Zones after detailed placement

# Take every net through its zone's mouth
source $::env(HOOK_DIR)/zone_buffers.tcl
check_placement

# Tie the added cells to the grid nets
source $::env(HOOK_DIR)/supply_connect.tcl
