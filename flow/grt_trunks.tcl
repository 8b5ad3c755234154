# Clock trunk rule

# Put the grade's wire rule on every clock net above the leaf buffers
# The rule goes on before global routing, so the router reserves the trunks' width and spacing.
source $::env(HOOK_DIR)/cts_trunks.tcl
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    utl::error FLW 920 "no clock_trunk rule in the database"
}
set trunk_nets [clock_trunk_nets $block {clk reg_clk}]
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}
puts "grt_trunks: clock trunk rule on [llength $trunk_nets] nets"
