# Gap blockages

# A gap between two pairs of columns opens north only and has no SRAM pins, so a cell there would
# reach everything through the mouth. The blockage goes in after global placement, which counts a
# blockage inside every region and then diverges (GPL-0305), and stays for the rest of the flow.
source $::env(HOOK_DIR)/lookup.tcl
source $::env(HOOK_DIR)/sram_layout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [sram_instances $block]
set core [$block getCoreArea]
foreach {first second} $sram_pair_gaps {
    set first_box [[dict get $srams $first] getBBox]
    set second_box [[dict get $srams $second] getBBox]
    set left [expr {min([$first_box xMax], [$second_box xMax])}]
    set right [expr {max([$first_box xMin], [$second_box xMin])}]
    set top [expr {max([$first_box yMax], [$second_box yMax])}]
    odb::dbBlockage_create $block $left [$core yMin] $right $top
    puts [format "gap_blockages: %s to %s blocked, %.1f-%.1f um" $first $second \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}
