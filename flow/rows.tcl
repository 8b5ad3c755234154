# Placement rows

# Cut the rows under each SRAM and its halo
cut_rows

# Report the row area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "rows: %d rows, %.0f um2 of row area" [llength [$block getRows]] $row_area]
