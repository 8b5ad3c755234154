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

# Bins above the columns that take the cells moved out of a gap, and the fill they may reach
set bin_size [expr {round(20.0 * $dbu)}]
set bin_fill 0.7

foreach {first second} $sram_pair_gaps {
    set first_box [[dict get $srams $first] getBBox]
    set second_box [[dict get $srams $second] getBBox]
    set left [expr {min([$first_box xMax], [$second_box xMax])}]
    set right [expr {max([$first_box xMin], [$second_box xMin])}]
    set top [expr {max([$first_box yMax], [$second_box yMax])}]

    # Find the cells that global placement left in the gap
    set gap_cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $left && $x < $right && $y < $top} {
            lappend gap_cells $inst
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
    }

    # Note the fill of each bin above the mouth from its cells, macros and halos
    set base [expr {$top + round($sram_outer_halo * $dbu)}]
    set halo [expr {round($sram_outer_halo * $dbu)}]
    set fill [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set x0 [expr {max(0, ([$box xMin] - $halo - [$core xMin]) / $bin_size)}]
            set x1 [expr {([$box xMax] + $halo - [$core xMin]) / $bin_size}]
            set y0 [expr {max(0, ([$box yMin] - $halo - $base) / $bin_size)}]
            set y1 [expr {([$box yMax] + $halo - $base) / $bin_size}]
            if {[$box yMax] + $halo <= $base} {
                continue
            }
            for {set i $x0} {$i <= $x1} {incr i} {
                for {set j $y0} {$j <= $y1} {incr j} {
                    dict set fill "$i $j" 1.0
                }
            }
        } elseif {[$box yMin] >= $base} {
            set key "[expr {([$box xMin] - [$core xMin]) / $bin_size}] [expr {([$box yMin] - $base) / $bin_size}]"
            if {![dict exists $fill $key]} {
                dict set fill $key 0.0
            }
            dict set fill $key [expr {[dict get $fill $key] + double([$box getDX]) * [$box getDY] / $bin_size / $bin_size}]
        }
    }

    # Count the placement regions as full, since legalization keeps other cells out of them
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box yMax] <= $base} {
                continue
            }
            for {set i [expr {([$box xMin] - [$core xMin]) / $bin_size}]} {$i <= ([$box xMax] - [$core xMin]) / $bin_size} {incr i} {
                for {set j [expr {max(0, ([$box yMin] - $base) / $bin_size)}]} {$j <= ([$box yMax] - $base) / $bin_size} {incr j} {
                    dict set fill "$i $j" 1.0
                }
            }
        }
    }
    set columns [expr {([$core xMax] - [$core xMin]) / $bin_size}]
    set rows [expr {([$core yMax] - $base) / $bin_size}]

    # Move them above the mouth, in the same order, into the nearest bins with room
    # Legalized from inside the gap, the output group's 1,020 gap cells went 350 um west to the
    # columns' halo and filled it to 95%, where detailed routing then left most of its violations.
    # Moved in one block above the mouth, they filled the rows there to 100%.
    set middle [expr {($left + $right) / 2}]
    set order {}
    foreach inst $gap_cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend order [list $inst $x [expr {$base + ($top - $y) / 4}] [expr {$top - $y}]]
    }
    foreach entry [lsort -integer -index 3 $order] {
        lassign $entry inst x y
        set box [$inst getBBox]
        set share [expr {double([$box getDX]) * [$box getDY] / $bin_size / $bin_size}]
        set home_i [expr {($x - [$core xMin]) / $bin_size}]
        set home_j [expr {($y - $base) / $bin_size}]
        set best ""
        for {set ring 0} {$best eq "" && $ring < $columns} {incr ring} {
            set best_distance ""
            for {set i [expr {$home_i - $ring}]} {$i <= $home_i + $ring} {incr i} {
                for {set j [expr {$home_j - $ring}]} {$j <= $home_j + $ring} {incr j} {
                    if {$i < 0 || $j < 0 || $i >= $columns || $j >= $rows} {
                        continue
                    }
                    if {max(abs($i - $home_i), abs($j - $home_j)) != $ring} {
                        continue
                    }
                    set used 0.0
                    if {[dict exists $fill "$i $j"]} {
                        set used [dict get $fill "$i $j"]
                    }
                    if {$used + $share > $bin_fill} {
                        continue
                    }
                    set distance [expr {abs($i - $home_i) + abs($j - $home_j)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best_distance $distance
                        set best [list $i $j $used]
                    }
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 931 "no room above the gap for [$inst getName]"
        }
        lassign $best i j used
        dict set fill "$i $j" [expr {$used + $share}]
        set new_x [expr {[$core xMin] + $i * $bin_size + $bin_size / 2}]
        set new_y [expr {$base + $j * $bin_size + $bin_size / 2}]
        $inst setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
    }
    puts [format "gap_blockages: %d cells moved from the gap above its mouth" [llength $gap_cells]]

    odb::dbBlockage_create $block $left [$core yMin] $right $top
    puts [format "gap_blockages: %s to %s blocked, %.1f-%.1f um" $first $second \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}
