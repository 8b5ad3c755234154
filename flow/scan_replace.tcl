# Scan flops

# Replace every flop with its scan twin
scan_replace

# Report the replacement
set scan_count 0
set plain_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_count
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_count
    }
}
puts "scan_replace: $scan_count scan flops, $plain_count plain flops left"
