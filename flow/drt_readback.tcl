# Extraction that keeps the routed wires

# Park every routed wire in its net's global wire while extract_parasitics runs, and put it back
# afterwards. The extraction rewrites each wire as one ordered path and drops the router's patches,
# and the detailed router then misreads an extended end point that follows a corner in such a path
# (DRT-1010), so a detailed route after an extraction in the same session, or on a database written
# after one, stops in its first pass. The parasitics stay in the database as extracted. Returns the
# number of wires kept.
proc extract_parasitics_keeping_wires {args} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getGlobalWire] ne "NULL"} {
            error "extract_parasitics_keeping_wires: net [$net getName] already holds a global wire"
        }
        [odb::dbWire_create $net 1] append $wire
        lappend nets $net
    }

    set failed [catch {extract_parasitics {*}$args} message options]

    # Restore the wires even when the extraction fails
    foreach net $nets {
        set kept [$net getGlobalWire]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net] append $kept
        odb::dbWire_destroy $kept
    }
    if {$failed} {
        return -options $options $message
    }
    return [llength $nets]
}
