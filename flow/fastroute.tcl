# Global routing layers

# Derate capacity by layer
# Keeping Metal2 free for pin access more than halves detailed routing time on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets on the trunk layers
# The grade puts clock nets above the leaf buffers on Metal4 and Metal5. The router takes one range
# for every clock net, so the leaf nets climb to Metal4 as well.
source $::env(PROJECT_DIR)/constraints/grade_change.tcl
set_routing_layers -clock [lindex $grade_trunk_layers 0]-[lindex $grade_trunk_layers end]
