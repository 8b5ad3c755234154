# Net names of the ECO

# Rename each net that has an instance's name
# The ECO's buffers and their nets take numbers from one counter, so a net can share its name with a
# buffer. A parasitics reader then takes the net's internal nodes (NAME:N) for pins of that
# instance and leaves the net partly unannotated.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco_names: renamed $renamed nets that had an instance's name"
write_db $::env(NAMED_DB)
