# After global routing

# Remove long rebuffer chains that the repair on global routes left, repair again and route the
# edited nets
source $::env(HOOK_DIR)/rebuffer_chains.tcl
global_route -start_incremental
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -global_routing
    repair_timing_helper -setup
    detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Put the trunk rule back on every trunk
source $::env(HOOK_DIR)/grt_trunks.tcl
