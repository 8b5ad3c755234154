# Global routing layers for the routing stage

# Estimate routed wires with the layer capacitance fitted to this layout's extraction
# The repair after global routing judges nets on these estimates. With the platform's values, setup
# read -0.169 ns after that repair and -0.925 ns on the extraction of the routed wires (run v9); with
# the fitted values -0.210 ns and -0.796 ns (probe g11 from v9's clock tree).
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# Derate capacity by layer, less than for placement
# Placement judges congestion with the cuts of fastroute.tcl. For routing, Metal2 and Metal3 keep
# more of their tracks and Metal5 all of them. Metal2 keeps half, so that pin access has room: the
# detailed router's misses were mostly Metal2 shorts and spacing (13,817 of 17,753 after its third
# pass) with 40% cut, and on the same tree 50% moved 17% of Metal2's demand up with no overflow
# (65% on Metal2 and 50% on Metal3 left 220).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0

# Route globally up to TopMetal1 and give TopMetal1 no capacity
# With Metal5 as its top layer the router counts only 3 to 6 of the 17 Metal5 tracks in a gcell over
# an SRAM, and none over the Metal4 gap between an SRAM's VDD! and VDDARRAY! bars, although the SRAMs
# have no Metal5 shape. With TopMetal1 in the range it counts them (801,514 Metal5 resources against
# 664,180). TopMetal1 stays the grid's, and flow/drt_layers.tcl sets Metal5 as the top layer again
# before detailed routing.
source $::env(PROJECT_DIR)/constraints/grade_change.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 \
    -clock [lindex $grade_trunk_layers 0]-[lindex $grade_trunk_layers end]
set_global_routing_layer_adjustment TopMetal1 1.0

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

# Trunk rule in force during global routing
source $::env(HOOK_DIR)/grt_trunks.tcl
