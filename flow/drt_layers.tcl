# Detailed routing layers

# Check that no global route uses TopMetal1
# flow/grt_layers.tcl gives the global router TopMetal1 without capacity, so that it counts Metal5
# over the SRAMs. A guide there would take a signal onto the grid's layer.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set on_top_metal 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide getLayer] eq $top_metal} {
            incr on_top_metal
            break
        }
    }
}
if {$on_top_metal > 0} {
    utl::error FLW 940 "$on_top_metal nets have global routes on TopMetal1"
}

# Route signals on Metal2 to Metal5 again
source $::env(PROJECT_DIR)/constraints/grade_change.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [lindex $grade_trunk_layers 0]-[lindex $grade_trunk_layers end]
puts "drt_layers: no global route on TopMetal1, signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
