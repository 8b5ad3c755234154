# After global routing

# Remove rebuffer chains that the repair on global routes left, and route their nets again
source $::env(HOOK_DIR)/rebuffer_chains.tcl
global_route -start_incremental
set removed [remove_rebuffer_chains]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
if {$removed > 0} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns
}

# Put the trunk rule back on every trunk
source $::env(HOOK_DIR)/grt_trunks.tcl
