# Global routing layers for the routing stage

# Derate capacity by layer, less than for placement
# Placement judges congestion with the cuts of fastroute.tcl. For routing, Metal2 and Metal3 keep
# more of their tracks and Metal5 all of them, because the router counts only a third of Metal5's
# tracks over the upright SRAMs. With the placement cuts the router kept 3,347 overflow after 10
# iterations, with these 1,195.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0

# Signals on Metal2 to Metal5, clock nets on the grade's trunk layers
source $::env(PROJECT_DIR)/constraints/grade_change.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [lindex $grade_trunk_layers 0]-[lindex $grade_trunk_layers end]

# Let every global route of the stage leave overflow
# The flow passes GLOBAL_ROUTE_ARGS, and with it -allow_congestion, to its first global route only.
# Its later incremental routes, and the antenna repair after them, would stop on the overflow over
# the SRAM columns (GRT-0116), so the command is wrapped to add the flag to every call.
if {[info commands ::global_route_flow] eq ""} {
    rename ::global_route ::global_route_flow
    proc ::global_route {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [::global_route_flow {*}$args]
    }
}
