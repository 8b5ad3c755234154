# Repair after global routing

# Repair slew and capacitance on the global routes
# The flow's own repair after global routing is skipped (flow/route.mk), because its buffers can land
# in a zone other than their net's (flow/zones.tcl). Here each repair is followed by the zone
# buffers and legalization, inside one incremental global route.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design_helper
detailed_placement
source $::env(HOOK_DIR)/signal_zones.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup and hold on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
source $::env(HOOK_DIR)/signal_zones.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair antennas on the global routes
repair_antennas -iterations 3 -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
check_placement -verbose

# Tie the added cells to the grid nets
source $::env(HOOK_DIR)/supply_connect.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
