# Zone check case

# Move the first flop found in an SRAM channel into the open middle, so that its nets join two zones.
foreach inst [$::block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set zone [pin_zone [$inst findITerm CLK]]
    if {$zone < 0 || $zone % 2 || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    lassign [zone_span $zone] left right
    if {$right - $left > 150000} {
        continue
    }
    set middle_left [lindex $::column_edges 7]
    $inst setLocation [expr {$middle_left + 100000}] [[$inst getBBox] yMin]
    puts "zone_break: moved [$inst getName] from zone $zone into the middle"
    break
}
