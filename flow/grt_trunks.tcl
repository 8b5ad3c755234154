# Clock trunk rule

# Put the grade's wire rule on every clock net above the leaf buffers
# The rule goes on after global routing, and the detailed router widens and spaces the trunks inside
# their global routes. In force during global routing, with every net kept inside its zone, the
# router still left overflow at the mouths and over the columns' tops, and dropped the rule from one
# trunk at a time (GRT-0273) without converging (record *Zoned placement*).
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
