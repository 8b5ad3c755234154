# Clock trunks without their wire rule

read_db $::env(GOOD_DB)
set stripped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr stripped
    }
}
puts "Removed the wire rule from $stripped nets"
if {$stripped == 0} {
    puts "ERROR no net carries a wire rule"
    exit 1
}
write_db $::env(BAD_DB)
