# Repair after placement

# Repair setup on placement parasitics
# Global placement runs without timing weights (flow/place.mk), so the netlist reaches this point
# with the synthesized sizes. Setup is repaired here, before the clock tree, as the timing-driven
# placement would have done.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Remove rebuffer chains and repair once more
source $::env(HOOK_DIR)/rebuffer_chains.tcl
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    remove_rebuffer_chains
}
