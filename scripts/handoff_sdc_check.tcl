# Hand-off constraints timed on the hand-off netlist

proc fail {text} {
    puts "handoff_sdc_check: FAIL: $text"
    exit 1
}
foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_ROLE CHECK_RESULT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

# Read the netlist at one corner
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design vshader

# Read the constraints, then the parasitics
# The parasitics are read after the SDC, because a load that is set later is timed on a stale
# reduction of the port's net.
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    fail "$::env(HANDOFF_SDC): $message"
}
read_spef $::env(HANDOFF_SPEF)

# Time recovery, removal and clock gating checks as well
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Find the worst slack each way
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Write the figures
set setup_ns [format %.6f [expr {$worst_setup * 1e9}]]
set hold_ns [format %.6f [expr {$worst_hold * 1e9}]]
set channel [open $::env(CHECK_RESULT) w]
puts $channel [join [list $::env(HANDOFF_MODE) $::env(HANDOFF_ROLE) $setup_ns $hold_ns] \t]
close $channel
puts "handoff_sdc_check: $::env(HANDOFF_MODE) $::env(HANDOFF_ROLE): worst setup $setup_ns ns, worst hold $hold_ns ns"
